# Bank floorplan: core, SRAM columns, taps, power grid, pins and scan flops

source [file join [file dirname [info script]] .. load.tcl]
source $flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# SRAMs by query
set srams [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $sram_master} continue; set inst }]]
set per_column [expr {[llength $srams] / 2}]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# Standard cell area of the scan netlist
scan_swap
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Core size
# SRAM origins sit on a 2.16 um grid, where the rows (0.27 um) and the M4 tracks (0.048 um) of their pins meet.
set row_height 0.27
set site_width 0.054
set macro_grid 2.16
set sram_pitch [snap [expr {$sram_height + $sram_gap}] $macro_grid]
set stack_height [expr {($per_column - 1) * $sram_pitch + $sram_height}]
set stack_bottom [snap [expr {$core_margin + $south_strip + $sram_halo}] $macro_grid]
set core_top [expr {$core_margin + [snap [expr {$stack_bottom + $stack_height - $core_margin}] $row_height]}]
set core_height [expr {$core_top - $core_margin}]
set column_bottom [expr {$stack_bottom - $sram_halo}]
set column_top [expr {min($stack_bottom + $stack_height + $sram_halo, $core_top)}]
set sram_block_area [expr {2 * ($sram_width + $sram_pin_halo) * ($column_top - $column_bottom)}]
set core_width [expr {($cell_area / $utilization + $sram_block_area) / $core_height}]

# The width is a whole number of sites that also leaves the die an odd number of half pin pitches wide. It is
# rounded down, so the start lies at or just above the target utilization, unless the aspect limit binds.
set step -1
if {$core_height / $core_width > $aspect_limit} {
    set core_width [expr {$core_height / $aspect_limit}]
    set step 1
}
set sites [expr {$step < 0 ? int(floor($core_width / $site_width + 1e-9)) : int(ceil($core_width / $site_width - 1e-9))}]
while {abs(fmod(($sites * $site_width + 2 * $core_margin) / ($pin_pitch / 2), 2.0) - 1.0) > 1e-6} {
    incr sites $step
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set start_utilization [expr {$cell_area / ($core_width * $core_height - $sram_block_area)}]
puts "bank core [format %.3f $core_width] x [format %.3f $core_height] um, standard cells [format %.1f $cell_area] um2,\
    start [format %.1f [expr {100 * $start_utilization}]]%"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
source $track_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM columns
# Buffer A (the first half by name) forms the west column and buffer B the east one, each counted from the south.
set core_right [expr {$core_margin + $core_width}]
for {set position 0} {$position < [llength $srams]} {incr position} {
    set inst [lindex $srams $position]
    set column [expr {$position / $per_column}]
    set y [expr {$stack_bottom + ($position % $per_column) * $sram_pitch}]
    if {$column == 0} {
        place_macro -macro_name [$inst getName] -location [list $core_margin $y] -orientation $sram_orient_west -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $sram_width}] $y] \
            -orientation $sram_orient_east -exact
    }
    $inst setPlacementStatus FIRM
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_pin_halo -halo_width_y $sram_halo

# Keep-outs beside the SRAMs
# Rows stop short of each SRAM, and a strip along its pin edge, past the row's end cap, stays half empty for the
# hold buffers of its inputs. A column of taps inside a strip is left out of it, since the placer refuses fixed
# cells under a blockage.
set end_cap 0.216
set hold_left [expr {$core_margin + $sram_width + $sram_pin_halo + $end_cap}]
set hold_right [expr {$core_right - $sram_width - $sram_pin_halo - $end_cap}]
set stack_top [expr {$stack_bottom + $stack_height}]
foreach {left right} [list $hold_left [expr {$hold_left + $sram_hold_strip}] [expr {$hold_right - $sram_hold_strip}] $hold_right] {
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_cell} continue
        set box [$inst getBBox]
        set tap_left [expr {[$box xMin] / double($dbu)}]
        set tap_right [expr {[$box xMax] / double($dbu)}]
        if {$tap_right > $left && $tap_left < $right} { lappend taps [list $tap_left $tap_right] }
    }
    foreach tap [lsort -unique -real -index 0 $taps] {
        lassign $tap tap_left tap_right
        if {$tap_left > $left} {
            create_blockage -region [list $left $stack_bottom $tap_left $stack_top] -max_density $sram_hold_density
        }
        set left [expr {max($left, $tap_right)}]
    }
    if {$right > $left} {
        create_blockage -region [list $left $stack_bottom $right $stack_top] -max_density $sram_hold_density
    }
}

# Power grid
source $flow/bank/pdn.tcl

# Pins
# Fill inputs take the west part of the south edge and the crossbar link the east part, with the clock at the
# centre and the few control and scan pins around it.
set edge_length $die_width
proc edge_span {from to} {
    upvar edge_length length
    format "bottom:%.2f-%.2f" [expr {$from * $length}] [expr {$to * $length}]
}
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
set_io_pin_constraint -pin_names [port_names fill_*] -region [edge_span 0.02 0.44]
set_io_pin_constraint -pin_names [port_names {rst_n bank_id* scan_*}] -region [edge_span 0.44 0.56]
set_io_pin_constraint -pin_names [port_names {xbi_* xbo_*}] -region [edge_span 0.56 0.98]
place_pin -pin_name $clock_pin -layer [lindex $pin_layers 0] -location [list [expr {$die_width / 2}] 0] \
    -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
