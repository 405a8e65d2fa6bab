# Scan insertion on the database: flop swap after the floorplan, stitching by location after global placement

# Each plain flop of the swap list becomes the scan flop of the same drive and flavor, its scan enable on scan_en.
proc scan_swap {} {
    global scan_swap
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> plain flavor]} continue
        if {![dict exists $scan_swap $plain]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $plain]$flavor] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    global_connect
    puts "scan: $count flops swapped"
}

# Chains take the free scan ports. The main clock's flops share all of them but one for each other clock, taken
# from the end. A clock's flops are cut into slices by x, one a chain, and each slice is walked in bands of
# scan_band height from south to north, east and west by turns, so that no link is longer than the slice is wide.
proc scan_stitch {} {
    global scan_chain_length port_buffer
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Free chain ports
    set chains {}
    foreach port [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
        if {![regexp {^scan_in\[(\d+)\]$} $port -> index]} continue
        set net [[$block findBTerm $port] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
        lappend chains $index
    }

    # Flops by clock
    set domains {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            lappend flops $inst
        }
        if {[llength $flops]} {
            dict set domains $clock $flops
        }
    }
    set owner {}
    dict for {clock flops} $domains {
        foreach inst $flops { dict set owner $inst $clock }
    }

    # Chains for each clock
    set plan {}
    set others [lsearch -all -inline -not -exact [dict keys $domains] clk]
    foreach clock [lreverse $others] {
        dict set plan $clock [list [lindex $chains end]]
        set chains [lrange $chains 0 end-1]
    }
    if {[dict exists $domains clk]} {
        dict set plan clk $chains
    }

    dict for {clock ports} $plan {
        set flops [dict get $domains $clock]
        set count [llength $ports]
        if {[llength $flops] > $count * $scan_chain_length} {
            error "scan: [llength $flops] flops of $clock need more than $count chains of $scan_chain_length"
        }
        set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
        set ports [lsort -command {apply {{a b} {
            set block [ord::get_db_block]
            expr {[[[$block findBTerm "scan_in\[$a\]"] getBBox] xMin] - [[[$block findBTerm "scan_in\[$b\]"] getBBox] xMin]}
        }}} $ports]
        set slice [expr {int(ceil([llength $by_x] / double($count)))}]
        set band [expr {round($::scan_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
        for {set chain 0} {$chain < $count} {incr chain} {
            set members [lrange $by_x [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]
            set order {}
            if {$::scan_by_branch} {
                # Where gates split the clock, each branch's flops are walked in a run of their own, from the
                # southmost branch up, because a link between two branches has little clock path in common and
                # would need hold buffers.
                set branches {}
                foreach item $members {
                    dict lappend branches [[[lindex $item 0] findITerm CLK] getNet] $item
                }
                set runs [lmap {net items} $branches {
                    list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / [llength $items]}] $items
                }]
                foreach run [lsort -real -index 0 $runs] {
                    lappend order {*}[scan_walk [lindex $run 1] $band]
                }
            } else {
                set order [scan_walk $members $band]
            }
            set order [scan_chain_end $order $owner]
            scan_connect [lindex $ports $chain] $order
            puts "scan: chain [lindex $ports $chain] $clock [llength $order] flops"
        }
    }
}

# Flops of a chain in bands of the given height from south to north, east and west by turns
proc scan_walk {members band} {
    set bands {}
    foreach item $members {
        dict lappend bands [expr {[lindex $item 2] / $band}] $item
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [dict keys $bands]] {
        set items [lsort -integer -index 1 [dict get $bands $row]]
        if {!$eastward} { set items [lreverse $items] }
        lappend order {*}[lmap item $items { lindex $item 0 }]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A chain must not end on the first stage of a synchronizer: a flop whose data comes straight from a flop of
# another clock. The nearest flop before it that does not is moved to the end.
proc scan_chain_end {order owner} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        set crossing 0
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set driver [$term getInst]
                if {[dict exists $owner $driver] && [dict get $owner $driver] ne [dict get $owner $inst]} {
                    set crossing 1
                }
            }
        }
        if {!$crossing} {
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    error "scan: every flop of a chain is a synchronizer's first stage"
}

proc scan_connect {index order} {
    global port_buffer
    set block [ord::get_db_block]
    set db [ord::get_db]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $previous
        }
    }

    # The chain's last flop drives the output port through a buffer; the tie cell that held the port low goes.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer ""
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} { set buffer [$term getInst] }
    }
    if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
        set input [lindex [lmap term [$buffer getITerms] { if {![$term isInputSignal]} continue; set term }] 0]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        if {$buffer ne ""} {
            foreach term [$buffer getITerms] { if {[$term getNet] eq $port_net} { $term disconnect } }
        }
        set tie_net NULL
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        global_connect
    }
    if {$tie_net ne "NULL" && [llength [lmap term [$tie_net getITerms] { if {![$term isInputSignal]} continue; set term }]] == 0} {
        foreach term [$tie_net getITerms] { odb::dbInst_destroy [$term getInst] }
        odb::dbNet_destroy $tie_net
    }
}
