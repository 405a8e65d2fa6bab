# Placement: global placement, scan stitching, repair and legalization

set input_db $::env(FLOW_BUILD)/floorplan/floorplan.odb
source [file join [file dirname [info script]] load.tcl]
file mkdir $build/place
source $flow/scan.tcl

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Regions of a level that has them
if {[file exists $flow/$level/regions.tcl]} {
    source $flow/$level/regions.tcl
}

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
scan_stitch
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Port buffers
# Each port buffer moves to the nearest row straight in from its port. At the top, only the centre channel has
# rows near the north edge, and the placer crowds the buffers of ports above the banks into it, whose wires then
# run along the edge where there is no room. Straight in, their wires drop on M7 across the north banks. A row
# that ends within port_row_reach of the port's line also counts, with the sideways step added to the distance,
# so that a port just beside the centre channel is buffered there and not 180 um away in the spine. The port's
# own net is kept as it is, since repair would put its new buffers back at the nearest rows.
set block [ord::get_db_block]
set rows [lmap row [$block getRows] { $row getBBox }]
set die [$block getDieArea]
set reach [expr {round($port_row_reach * [$block getDbUnitsPerMicron])}]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row $rows {
        if {[$box yMax] == [$die yMax] || [$box yMin] == [$die yMin]} {
            set along [expr {min(max($x, [$row xMin]), [$row xMax] - [[$buffer getMaster] getWidth])}]
            if {abs($along - $x) > $reach} continue
            set distance [expr {abs([$row yMin] - $y) + abs($along - $x)}]
            set place [list $along [$row yMin]]
        } else {
            if {$y < [$row yMin] || $y > [$row yMax]} continue
            set edge [expr {abs([$row xMin] - $x) < abs([$row xMax] - $x) ? [$row xMin] : [$row xMax]}]
            set distance [expr {abs($edge - $x)}]
            set place [list $edge [$row yMin]]
        }
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$place] }
    }
    if {$best ne ""} {
        $buffer setLocation [lindex $best 1] [lindex $best 2]
        $buffer setPlacementStatus PLACED
        set_dont_touch [sta::db_to_sta_net $net]
    }
}

# Electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement

# Timing repair
estimate_parasitics -placement
repair_paths $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

stage_report place
write_db $build/place/place.odb
write_def $build/place/place.def
