# laypnr hooks, sourced by every layout stage

# Steps and reports aim at the sign-off's timing, which reads the tables on extracted wires and counts no
# coupling between switching wires. On the bank of run M4 the sign-off read +51.7 ps of setup and +9.9 ps of hold.
# This aim read +45.0 and +9.9 ps there, and the tool's default aim, which counts coupling, -48.9 and -2.0 ps.
#
# Where a level sets crosstalk_factor, repairs also count what switching neighbours do to late and early edges,
# by that factor on the tool's own model. On the bank of run M18 the factor 1.5 read -42.4 ps of setup and -9.7 ps
# of hold, near the project's own crosstalk bound there (-51.0 and -23.6 ps), while 2 read -236 ps. Views are
# written without it, since the level above times them as cells.
proc hook_session {} {
    if {[info exists ::crosstalk_factor] && ![info exists ::views_corner]} {
        set_signoff_aim -plain -coupling $::crosstalk_factor
    } else {
        set_signoff_aim -plain
    }
}

# Threshold swaps on the cells of failing paths alone
proc hook_narrow_swap {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Repair rounds on extracted wires, each routed and extracted again and undone if it ends worse. They take any
# gain, so a margin that is out of reach does not stop the rounds early.
proc hook_routed_repair {setup_margin hold_margin rules route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -rounds 6 \
        -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Opens, dead ends and loops in the finished wiring
proc hook_finished {} {
    puts "wiring faults [check_wiring]"
}
