# Top floorplan: bank rows around the spine, channels, taps, power grid, pins and scan flops

source [file join [file dirname [info script]] .. load.tcl]
source $flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Banks by query
set banks [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $block_master} continue; set inst }]]
set per_row [expr {[llength $banks] / 2}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# Top cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Core size
set row_height 0.27
set bank_pitch [snap [expr {$bank_width + $channel}] $block_grid_x]
set first_bank [snap $core_margin $block_grid_x]
set core_width [snap [expr {$first_bank - $core_margin + ($per_row - 1) * $bank_pitch + $bank_width}] 0.054]
set channel_area [expr {($bank_pitch - $bank_width) * 2 * $bank_height}]
set spine_height [snap [expr {max($spine_least, ($cell_area / $utilization - $channel_area) / $core_width)}] $row_height]
set core_height [expr {2 * $bank_height + $spine_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set spine_bottom [expr {$core_margin + $bank_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts "top core [format %.3f $core_width] x [format %.3f $core_height] um, spine [format %.2f $spine_height] um, cells [format %.1f $cell_area] um2"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bank rows
for {set index 0} {$index < [llength $banks]} {incr index} {
    set inst [lindex $banks $index]
    set column [expr {$index % $per_row}]
    set x [expr {$first_bank + $column * $bank_pitch}]
    set east [expr {$column >= $per_row / 2 ? "_east" : ""}]
    if {$index < $per_row} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] \
            -orientation [set bank_orient_north$east] -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $core_margin] \
            -orientation [set bank_orient_south$east] -exact
    }
    $inst setPlacementStatus FIRM
}

# Channels
# Only the centre channel holds cells: the clock trunk and the register port come down it from the north edge.
# The other channels lose their rows, so no cell can stray there. The centre channel's short rows are tapped by
# the end caps at both of their ends.
set centre [expr {$per_row / 2 - 1}]
set channels {}
for {set column 0} {$column < $per_row - 1} {incr column} {
    set left [expr {$first_bank + $column * $bank_pitch + $bank_width}]
    lappend channels [list $left [expr {$first_bank + ($column + 1) * $bank_pitch}]]
}
cut_rows -endcap_master $tap_cell -halo_width_x $bank_halo -halo_width_y $bank_halo
set centre_left [expr {[lindex $channels $centre 0] + $bank_halo}]
set centre_right [expr {[lindex $channels $centre 1] - $bank_halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_left [expr {[$box xMin] / double($dbu)}]
    set row_right [expr {[$box xMax] / double($dbu)}]
    set row_bottom [expr {[$box yMin] / double($dbu)}]
    if {$row_bottom >= $spine_bottom - 1e-6 && $row_bottom < $spine_top - 1e-6} continue
    if {$row_left >= $centre_left - 1e-6 && $row_right <= $centre_right + 1e-6} continue
    odb::dbRow_destroy $row
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $bank_halo -halo_width_y $bank_halo
foreach span $channels {
    lassign $span left right
    if {$left + $bank_halo == $centre_left} continue
    create_blockage -region [list $left $core_margin $right $spine_bottom]
    create_blockage -region [list $left $spine_top $right [expr {$core_margin + $core_height}]]
}

# Power grid
source $flow/gyrfalcon/pdn.tcl

# Pins
# The SRS stream enters on the west edge and the prediction stream leaves on the east edge, both level with the
# spine. Clocks, resets and the register port come in at the north edge above the centre channel.
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
set centre_x [expr {([lindex $channels $centre 0] + [lindex $channels $centre 1]) / 2}]
set register_left [expr {$centre_x - $register_span / 2}]
set register_right [expr {$centre_x + $register_span / 2}]

# Stream pin order
# Both streams run from the south end of the spine to the north: data bit 0 first and bit 127 last, then valid,
# last and ready. The precoder across the die thus sees the same order as the estimator.
proc stream_order {prefix} {
    set names {}
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "${prefix}_data\[$bit\]"
    }
    concat $names [list ${prefix}_valid ${prefix}_last ${prefix}_ready]
}
set stream_pitch [expr {($spine_height - 2 * $stream_inset) / 130.0}]
foreach {prefix x} [list srs 0 pred $die_width] {
    set y [expr {$spine_bottom + $stream_inset}]
    foreach name [stream_order $prefix] {
        place_pin -pin_name $name -layer $stream_pin_layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $stream_pitch}]
    }
}
set_io_pin_constraint -pin_names [port_names {rst_n reg_* scan_en}] \
    -region [format "top:%.2f-%.2f" $register_left $register_right]

# Scan ports
# The north edge has no room for wires along it, since the banks reach up to the core edge. Each bank's chain
# ports therefore sit straight above its column, so that their wires drop on M7 across the north bank to the
# bank's pins at the spine. The top's own clk chains are cut into slices by x, one a chain, and each takes its
# ports above its slice. The last chain holds the reg_clk registers of the register port.
set bank_terms [lmap term [[[lindex $banks 0] getMaster] getMTerms] { $term getName }]
set bank_scan_chains [llength [lsearch -all $bank_terms scan_in*]]
set chain_index {}
foreach port [get_ports scan_in*] {
    regexp {\[(\d+)\]} [get_full_name $port] -> index
    lappend chain_index $index
}
set bank_chains [expr {[llength $banks] * $bank_scan_chains}]
set top_clk_chains [expr {[llength $chain_index] - $bank_chains - 1}]
set top_chain_width [expr {($die_width - 4) / $top_clk_chains}]
foreach index $chain_index {
    if {$index < $bank_chains} {
        set column [expr {($index / $bank_scan_chains) % $per_row}]
        set left [expr {$first_bank + $column * $bank_pitch + $scan_pin_span_left * $bank_width}]
        set right [expr {$first_bank + $column * $bank_pitch + $scan_pin_span_right * $bank_width}]
    } elseif {$index < $bank_chains + $top_clk_chains} {
        set left [expr {2 + ($index - $bank_chains) * $top_chain_width}]
        set right [expr {$left + $top_chain_width}]
    } else {
        set left $register_left
        set right $register_right
    }
    set_io_pin_constraint -pin_names [list "scan_in\[$index\]" "scan_out\[$index\]"] \
        -region [format "top:%.2f-%.2f" $left $right]
}
place_pin -pin_name clk -layer [lindex $pin_ver_layers 0] -location [list $centre_x $die_height] -force_to_die_boundary
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

# Scan flops
scan_swap

file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
