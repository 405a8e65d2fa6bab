Bank outline and mirrored east banks
====================================

M15 rebuilt both levels from an empty build folder on commit d028023, and each stage came out as in M13's bank
and M14's top. Two things in that layout did not match the specification. The bank's floorplan sized its core
for 63% but the 2:1 aspect limit then widened it, so the bank started at 59.7% of its free core, and the
floorplan check only compared the script's setting with 63%. At the top, every bank kept its crossbar pins on
the east part of its edge. Along the spine, the pins of banks 3 and 7 lay 163 to 172 um from its centre, where the
crossbar's stations are, those of banks 0 and 4 143 to 152 um, of banks 2 and 6 58 to 67 um, and of banks 1 and 5
38 to 47 um.

The bank's height is set by the SRAM columns (171.6 um on a 2.16 um grid), the 1.08 um halo and the south strip
of port registers. Only the strip could shrink. We cut it from 10.8 to 6.48 um (24 rows, some 580 um2 under the
columns for the port registers), counted the scan flops into the sized netlist and the halos into the
SRAM area, and let the width follow from 63%. The core became 90.504 x 179.28 um, 63.5% at the start, aspect
1.98. The floorplan check now measures the start on the floorplan's netlist. It fails M15's floorplan::

    FAIL start_utilization      6277.6 um2 of cells on 10516.2 um2, 59.69%, at least 63%

and passes M16's::

    PASS start_utilization      6277.6 um2 of cells on 9887.3 um2, 63.49%, at least 63%

For the top, banks 2, 3, 6 and 7 are now placed MY and R180. A mirrored copy keeps its pins on track only if the
bank is an odd number of half pitches wide. M3 (0.036 um) and M5 (0.048 um) cannot both be satisfied, so every
bank pin moved to M5, where each span of 142 or 144 pins offers 810 tracks, and the die width is rounded to
1,930.5 M5 pitches. All 2,416 bank pins of M16's top lie on M5 tracks. A bank 24 nm off the block grid
(``tests/cases/floorplan_bad_top.def``) fails the same check with 302 of 302 pins off track.

The first M16 top stopped in the ECO stage. The buffer that the ``pred_ready`` edit puts back had stayed in
place this time, its net was kept from repair, and the insertion failed (RSZ-3003). The edit now leaves a port
that still drives its buffer alone, and the rerun finished.

The same runs gave the top's routed repair a margin of 10 ps for setup and 3 ps for hold, where M14's aimed at
zero. The ECO stage's hold repair costs the top about 17 ps of setup in both runs (route +20.7 to ECO +1.5 ps in
M15, +28.6 to +11.8 ps in M16), on the ``pred_ready`` cone into the egress output stage, whose input delay is
340 ps of the period.

.. list-table::
   :header-rows: 1

   * - Figure
     - M15 (d028023)
     - M16 (cdeefd5)
   * - bank core, start
     - 91.8 x 183.6 um, 59.7%
     - 90.504 x 179.28 um, 63.5%
   * - bank placed: setup, utilization
     - +22.0 ps, 58.7%
     - +20.1 ps, 61.6%
   * - bank finished: setup, hold, cells
     - +20.1 ps, +5.2 ps, 49,541
     - +18.5 ps, +5.0 ps, 48,682
   * - bank global route, edges over the reduced capacity
     - 26
     - 11
   * - top die
     - 410.4 x 427.68 um, 175,519 um2
     - 406.08 x 419.04 um, 170,164 um2
   * - top placed setup
     - +24.9 ps
     - +35.4 ps
   * - top global route, edges over the reduced capacity
     - 144
     - 159
   * - top finished: setup, hold, cells
     - +1.2 ps, +3.5 ps, 57,098
     - +11.6 ps, +3.8 ps, 57,677
   * - flat timing: setup, hold
     - +16.4 ps, +3.9 ps
     - +18.9 ps, +5.2 ps
   * - crossbar pins from the spine centre, inner and outer banks
     - 38 to 67 um, 143 to 172 um
     - 30 to 46 um, 133 to 150 um
   * - nets across the middle of the spine
     - 1,406
     - 1,304

Every edge over the reduced capacity still had free tracks, and detailed routing ended with no violation at
either level in both runs. Slack is the stage report's, setup at SS and hold at FF.
