# Finish: fill, final checks and the hand-off netlist, parasitics and DEF

set input_db $::env(FLOW_BUILD)/eco/eco.odb
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
file mkdir $build/finish

# Timing as the sign-off reads it
# The finish changes no cell, so its report leaves out the crosstalk factor that a level's repairs count.
unset -nocomplain crosstalk_factor
run_hook session

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Checks
check_antennas -report_file $build/finish/antennas.rpt
drt::check_drc -output_file $build/finish/drc.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/finish/grid_$net.rpt
}
run_hook finished

# Hand-off views
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $build/finish/final.spef
stage_report finish
write_verilog $build/finish/final.v
write_db $build/finish/final.odb
write_def $build/finish/final.def

# Pin order
# One line a signal pin, edge by edge and along each edge from its lower end, for the integration notes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} {
            set edge west
            set along $y
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set along $y
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set along $x
        } else {
            set edge south
            set along $x
        }
        lappend pins [list $edge $along [$term getName] [[$box getTechLayer] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set order [open $build/finish/pin_order.txt w]
puts $order "# Pin order of $top, written by the finish stage from its final layout"
puts $order [format "%-16s %-6s %-6s %10s %10s" pin edge layer x_um y_um]
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge along name layer x y
    puts $order [format "%-16s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
}
close $order
