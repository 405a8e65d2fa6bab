# Threshold swap on the late paths of the routed top
# The routed repair that follows keeps every cell's flavor, so the top's late paths can end with no slack in hand
# (M23: 0.0 ps in the finish stage's report, +4.0 ps in the sign-off, -4.5 ps in flat timing across both levels).
# The worst are the input paths from pred_ready into the egress's output stage: the input budget counts from a
# reference register whose clock and the port registers' part ways at the tree's root, so the 5% derate on both
# branches takes about 50 ps from them, and flat timing, with its own reference, reads them 8.5 ps worse still.
# Here the cells of the paths that miss swap_setup_margin take their SLVT twin before that repair. A twin has the
# same footprint and pins, so nothing moves and no wire changes, and the flavor check still caps SLVT at 28%.
set swap_setup_margin 20
set_opt_config -keep_sizing_vt 0
repair_timing -setup -setup_margin $swap_setup_margin -sequence vt_swap
set_opt_config -keep_sizing_vt 1
puts "eco: threshold swap to a setup margin of $swap_setup_margin ps, worst slack now [format %.1f [worst_slack -max]] ps"
