# Clock tree: build, port budgets against the built tree, setup and hold repair

set input_db $::env(FLOW_BUILD)/place/place.odb
source [file join [file dirname [info script]] load.tcl]
file mkdir $build/cts

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, whose delay follows other cells than the registers'
# and so parts from it differently at each corner. The SRAMs leave the clock net now and join the register tree
# afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# Tree
# The tree's wires are priced as M5, the layer that carries its trunks, instead of the platform's average. A level
# with a clock structure of its own builds it in its clock script.
set_wire_rc -clock -layer M5
if {[file exists $flow/$level/clock.tcl]} {
    source $flow/$level/clock.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
        -max_skew $clock_max_skew
}

# Each SRAM gets a buffer of its own beside the driver of the nearest register leaf, fed from the same net, so that
# its clock passes the same cells as that register's at every corner. Only nets that the SRAM's own clock net
# reaches through buffers count.
set count 0
dict for {inst net} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set nets [list $net]
    set leaf ""
    set best_distance 1e12
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            if {![$term isInputSignal]} continue
            set cell [$term getInst]
            set master [[$cell getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                set output [$cell findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } elseif {[regexp {^(SDFH|DFF)} $master]} {
                lassign [$term getAvgXY] found flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set leaf [lindex $nets $index]
                }
            }
        }
    }
    set driver ""
    if {$leaf ne ""} {
        foreach term [$leaf getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        $pin connect $net
        continue
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "sram_clock_buffer_[incr count]"]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set branch [odb::dbNet_create $block "sram_clock_$count"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    set inward [expr {[[$inst getBBox] xMin] < $x - 10 ? -2000 : 2000}]
    $buffer setLocation [expr {$x + $inward}] $y
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Port budgets
# The constraints are read again now that the tree is built, so that port delays count from the mean clock
# arrival at the registers.
set clock_tree_built 1
read_sdc $sdc_func

# Repair
estimate_parasitics -placement
repair_design
repair_paths $setup_margin narrow
detailed_placement
check_placement
estimate_parasitics -placement

stage_report cts
report_clock_skew >> $build/cts/report.txt
report_clock_latency >> $build/cts/report.txt
write_db $build/cts/cts.odb
write_def $build/cts/cts.def
