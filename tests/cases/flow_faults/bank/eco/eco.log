[INFO DRT-0199]   Number of violations = 0.
