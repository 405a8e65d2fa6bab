# Floorplan and scan check of a placed level (openroad -exit): CHECK_LEVEL, CHECK_FLOORPLAN_DEF, CHECK_DEF, CHECK_BUILD

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(CHECK_LEVEL)
source $root/flow/settings/common.tcl
source $root/flow/settings/$level.tcl

set failures 0
proc verdict {ok item text} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr failures }
}

# The specification's limits
set limits {
    bank      {top_layer M6 supply_layer M6 aspect 2.0 utilization 0.63 placed_utilization 0.80}
    gyrfalcon {top_layer M7 supply_layer M9 aspect 2.0 utilization 0.63 placed_utilization 0.80 channel 12.0}
}
set limit [dict get $limits $level]

# Design
if {[catch {
    read_lef $tech_lef
    foreach file $cell_lefs { read_lef $file }
    if {$level eq "bank"} {
        read_lef $sram_lef
    } else {
        read_lef $::env(CHECK_BUILD)/../bank/views/bank.lef
    }
} message]} {
    verdict 0 design "cannot read the libraries: $message"
    puts "floorplan check: 1 failed"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Starting utilization
# The netlist as it enters the floorplan, scan flops in, against the core less every block and its halo. Halos
# are the SRAM pin halo across and the SRAM halo along a bank's columns, and the bank halo at the top.
proc union_area {boxes} {
    set edges {}
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -real -unique $edges]
    set area 0.0
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set left [lindex $edges $index]
        set right [lindex $edges [expr {$index + 1}]]
        set spans [lsort -real -index 0 [lmap box $boxes {
            if {[lindex $box 0] > $left + 1e-6 || [lindex $box 2] < $right - 1e-6} continue
            list [lindex $box 1] [lindex $box 3]
        }]]
        set covered 0.0
        set reach -1e9
        foreach span $spans {
            lassign $span bottom top
            if {$top <= $reach} continue
            set covered [expr {$covered + $top - max($bottom, $reach)}]
            set reach $top
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}
if {[catch { read_def $::env(CHECK_FLOORPLAN_DEF) } message]} {
    verdict 0 start_utilization "cannot read the floorplan: $message"
} else {
    set start_block [ord::get_db_block]
    set start_core [$start_block getCoreArea]
    set core_box [list [um [$start_core xMin]] [um [$start_core yMin]] [um [$start_core xMax]] [um [$start_core yMax]]]
    lassign [expr {$level eq "bank" ? [list $sram_pin_halo $sram_halo] : [list $bank_halo $bank_halo]}] halo_x halo_y
    set start_cells 0.0
    set kept {}
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            lappend kept [list [expr {max([um [$box xMin]] - $halo_x, [lindex $core_box 0])}] \
                [expr {max([um [$box yMin]] - $halo_y, [lindex $core_box 1])}] \
                [expr {min([um [$box xMax]] + $halo_x, [lindex $core_box 2])}] \
                [expr {min([um [$box yMax]] + $halo_y, [lindex $core_box 3])}]]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set start_cells [expr {$start_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start_free [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1]) - [union_area $kept]}]
    set start [expr {$start_cells / $start_free}]
    set start_text "[format %.1f $start_cells] um2 of cells on [format %.1f $start_free] um2, [format %.2f [expr {100 * $start}]]%"
    if {$level eq "bank"} {
        verdict [expr {$start >= [dict get $limit utilization] - 1e-9}] start_utilization \
            "$start_text, at least [format %.0f [expr {100 * [dict get $limit utilization]}]]%"
    } else {
        puts [format "%-4s %-22s %s" NOTE start_utilization "$start_text, not judged: the spine's height is set by the wires across it"]
    }
    odb::dbChip_destroy [[ord::get_db] getChip]
}

# Placed level
if {[catch {
    read_def $::env(CHECK_DEF)
} message]} {
    verdict 0 design "cannot read the layout: $message"
    puts "floorplan check: 1 failed"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers
set tech [ord::get_db_tech]
proc level_of {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
set top_allowed [level_of [dict get $limit top_layer]]
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
verdict [expr {[level_of $signal_top] <= $top_allowed && [level_of $clock_top] <= $top_allowed}] routing_layers \
    "signals up to $signal_top, clocks up to $clock_top, limit [dict get $limit top_layer]"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 11} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_allowed} { incr high_wires; break }
    }
}
verdict [expr {$high_wires == 0}] routed_layers "$high_wires nets with wire above [dict get $limit top_layer]"

# Supply pins
set supply_ok 1
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { set supply_ok 0; continue }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne [dict get $limit supply_layer]} { set supply_ok 0 }
        }
    }
}
verdict $supply_ok supply_pins "VDD and VSS pins on [dict get $limit supply_layer] only"

# Core shape and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
set cell_area 0.0
set block_area 0.0
set blocks {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $area}]
        lappend blocks $inst
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
}
set free_area [expr {$core_width * $core_height - $block_area}]
set placed_utilization [expr {$cell_area / $free_area}]
verdict [expr {$placed_utilization <= [dict get $limit placed_utilization]}] utilization \
    "placed [format %.1f [expr {100 * $placed_utilization}]]% of the core less blocks, limit [format %.0f [expr {100 * [dict get $limit placed_utilization]}]]%"
if {$level eq "bank"} {
    verdict [expr {$aspect <= [dict get $limit aspect]}] aspect "core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.2f $aspect]"
}

# Keep-outs
set halo [expr {$level eq "bank" ? min($sram_halo, $sram_pin_halo) : $bank_halo}]
set intruders 0
set boxes [lmap inst $blocks {
    set box [$inst getBBox]
    list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]
}]
if {$level eq "gyrfalcon"} {
    # Channels other than the centre one hold no cells, so every gap between banks of a row counts as a keep-out
    # except the centre one.
    set rows {}
    foreach inst $blocks {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
    set widest 0.0
    dict for {y row} $rows {
        set row [lsort -real -index 0 $row]
        set centre [expr {[llength $row] / 2 - 1}]
        for {set index 0} {$index < [llength $row] - 1} {incr index} {
            lassign [lindex $row $index] left right bottom top
            set next_left [lindex $row [expr {$index + 1}] 0]
            set widest [expr {max($widest, $next_left - $right)}]
            if {$index != $centre} { lappend boxes [list $right $bottom $next_left $top] }
        }
    }
    verdict [expr {$widest <= [dict get $limit channel]}] channels "widest channel [format %.2f $widest] um, limit [dict get $limit channel] um"
}
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    foreach keep $boxes {
        lassign $keep left bottom right top
        if {$x0 < $right - 1e-3 && $x1 > $left + 1e-3 && $y0 < $top - 1e-3 && $y1 > $bottom + 1e-3} { incr intruders; break }
    }
}
verdict [expr {$intruders == 0}] keep_outs "$intruders cells inside a block halo or a closed channel"
if {$level eq "bank"} {
    set partial 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} { incr partial }
    }
    verdict [expr {$partial >= 2}] hold_strips "$partial partial blockages beside the SRAM pin edges"
}

# Macro placement and orientation
set die_left [um [$die xMin]]; set die_right [um [$die xMax]]; set die_bottom [um [$die yMin]]; set die_top [um [$die yMax]]
set core_left [um [$core xMin]]; set core_right [um [$core xMax]]
set sorted [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks]
set half [expr {max(1, [llength $sorted] / 2)}]
set placement_ok [expr {[llength $sorted] == 8}]
set notes "[llength $sorted] blocks"
for {set index 0} {$index < [llength $sorted]} {incr index} {
    set inst [lindex $sorted $index]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$level eq "bank"} {
        if {$index < $half} {
            set ok [expr {$orient eq $sram_orient_west && abs([um [$box xMin]] - $core_left) < 1e-3}]
        } else {
            set ok [expr {$orient eq $sram_orient_east && abs([um [$box xMax]] - $core_right) < 1e-3}]
        }
    } else {
        set spine_middle [expr {($die_bottom + $die_top) / 2}]
        set east [expr {$index % $half >= $half / 2 ? "_east" : ""}]
        if {$index < $half} {
            set ok [expr {$orient eq [set bank_orient_north$east] && [um [$box yMin]] > $spine_middle}]
        } else {
            set ok [expr {$orient eq [set bank_orient_south$east] && [um [$box yMax]] < $spine_middle}]
        }
        if {$index % $half > 0} {
            set ok [expr {$ok && [um [$box xMin]] > [um [[[lindex $sorted [expr {$index - 1}]] getBBox] xMax]]}]
        }
    }
    if {!$ok} {
        set placement_ok 0
        append notes ", [$inst getName] $orient at [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]]"
    }
}
verdict $placement_ok macros $notes

# Block pins on the level's tracks
# A mirrored block keeps its pins on track only where its width suits the pitch, so each pin's centre is looked
# up in the track grid of its layer, across the layer's direction.
set track_sets {}
set off_track {}
set block_pins 0
foreach inst $blocks {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set name [$layer getName]
        if {![dict exists $track_sets $name]} {
            set grid [$block findTrackGrid $layer]
            set lines {}
            if {$grid ne "NULL"} {
                foreach line [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}] {
                    dict set lines $line 1
                }
            }
            dict set track_sets $name $lines
        }
        set box [$term getBBox]
        set centre [expr {[$layer getDirection] eq "VERTICAL" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        incr block_pins
        if {![dict exists [dict get $track_sets $name] $centre]} { lappend off_track "[$inst getName]/[$mterm getName] ($name)" }
    }
}
verdict [expr {$block_pins > 0 && [llength $off_track] == 0}] block_pin_tracks \
    "[llength $off_track] of $block_pins block pins off their layer's tracks [lrange $off_track 0 3]"

# Pin sides
proc pin_edge {term} {
    global die_left die_right die_bottom die_top
    set box [$term getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    if {abs($y0 - $die_bottom) < 1e-3} { return [list bottom [expr {($x0 + $x1) / 2}]] }
    if {abs($y1 - $die_top) < 1e-3} { return [list top [expr {($x0 + $x1) / 2}]] }
    if {abs($x0 - $die_left) < 1e-3} { return [list left [expr {($y0 + $y1) / 2}]] }
    if {abs($x1 - $die_right) < 1e-3} { return [list right [expr {($y0 + $y1) / 2}]] }
    return [list inside 0]
}
set wrong {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    lassign [pin_edge $term] edge place
    if {$level eq "bank"} {
        set ok [expr {$edge eq $pin_edge}]
    } else {
        set middle [expr {($die_bottom + $die_top) / 2}]
        set centre [expr {($die_left + $die_right) / 2}]
        switch -glob -- $name {
            srs_* { set ok [expr {$edge eq "left" && abs($place - $middle) < $spine_least}] }
            pred_* { set ok [expr {$edge eq "right" && abs($place - $middle) < $spine_least}] }
            scan_* { set ok [expr {$edge eq "top"}] }
            default { set ok [expr {$edge eq "top" && abs($place - $centre) <= $register_span / 2 + 1}] }
        }
    }
    if {!$ok} { lappend wrong "$name ($edge)" }
}
verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 5]"

# Scan chains
# A chain runs from scan_in[k] through SI and QN of each flop to scan_out[k], with the buffers and inverter pairs
# of the repair on the way.
proc scan_loads {net} {
    set found {}
    set ports {}
    set nets [list $net]
    for {set step 0} {$step < [llength $nets] && $step < 256} {incr step} {
        set current [lindex $nets $step]
        foreach port [$current getBTerms] { lappend ports [$port getName] }
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend found $term
            } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                set output [[$term getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [list $found $ports]
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return none }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set term [$cell findITerm $input]
        if {$term eq "NULL"} { return none }
        set net [$term getNet]
    }
    return none
}
set flops [lmap inst $cells { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
set stitched 0
set chained {}
set chain_faults {}
foreach term [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
    if {![regexp {^scan_in\[(\d+)\]$} $term -> index]} continue
    set net [[$block findBTerm $term] getNet]
    if {$net eq "NULL"} continue
    set first [lindex [scan_loads $net] 0]
    if {[llength $first] == 0} continue
    incr stitched
    set length 0
    set clocks {}
    set term [lindex $first 0]
    while {1} {
        set inst [$term getInst]
        incr length
        dict set chained $inst 1
        dict set clocks [clock_source $inst] 1
        set last $inst
        set out [[$inst findITerm QN] getNet]
        lassign [scan_loads $out] next ports
        if {[llength $next] == 0 || $length > 100000} break
        set term [lindex $next 0]
    }
    if {$length > $scan_chain_length} { lappend chain_faults "chain $index has $length flops" }
    if {[dict size $clocks] != 1} { lappend chain_faults "chain $index mixes [dict keys $clocks]" }
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL" && [set source [driver_of $data]] ne "NULL"} {
        set feeder [$source getInst]
        if {[string match SDFH* [[$feeder getMaster] getName]] && [clock_source $feeder] ne [clock_source $last]} {
            lappend chain_faults "chain $index ends on a synchronizer's first stage"
        }
    }
    if {"scan_out\[$index\]" ni $ports} { lappend chain_faults "chain $index does not reach scan_out\[$index\]" }
}
if {$stitched} {
    set loose [expr {[llength $flops] - [dict size $chained]}]
    if {$loose} { lappend chain_faults "$loose scan flops on no chain" }
    verdict [expr {[llength $chain_faults] == 0}] scan_chains \
        "$stitched chains, [dict size $chained] flops [lrange $chain_faults 0 5]"
} else {
    verdict 1 scan_chains "not stitched yet, [llength $flops] scan flops"
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
