# laypnr hooks, sourced by every layout stage

# Steps and reports aim at the sign-off's timing, which reads wires and coupling more strictly than plain
# estimates.
proc hook_session {} {
    set_signoff_aim
}

# Threshold swaps on the cells of failing paths alone
proc hook_narrow_swap {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}
