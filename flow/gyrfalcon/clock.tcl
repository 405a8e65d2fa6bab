# Top clock: a trunk down the centre channel, an H along the spine to the bank pins, and the top's registers on a
# tree of their own behind a delay that lines them up with the banks' port registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc term_xy {term} {
    lassign [$term getAvgXY] found x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}
proc sta_pins {terms} { lmap term $terms { sta::db_to_sta_pin $term } }
proc input_pin {inst} { sta::db_to_sta_pin [[sta::sta_to_db_inst $inst] findITerm A] }
proc output_net {inst} { [[sta::sta_to_db_inst $inst] findITerm Y] getNet }

# Sinks by query
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set bank_pins {}
set register_pins {}
foreach term [$clock_net getITerms] {
    if {![$term isInputSignal]} continue
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend bank_pins $term
    } else {
        lappend register_pins $term
    }
}
set port_box [$clock_port getBBox]
set centre_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set die_top [expr {[$port_box yMax] / double($dbu)}]
set pin_ys [lsort -real [lmap term $bank_pins { lindex [term_xy $term] 1 }]]
set spine_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys end]) / 2}]

# Root and trunk
# The root sits where the centre channel meets the spine. The trunk buffers stand evenly in the channel above it,
# the top one just below the pin, as the port's own driver is small.
set clock_cells {}
set root [insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$clock_net getName]] \
    -location [list $centre_x $spine_y] -buffer_name clock_root -net_name clock_spine]
lappend clock_cells $root
set next [input_pin $root]
set trunk_top [expr {$die_top - $trunk_pin_gap}]
set trunk_count [expr {int(ceil(($trunk_top - $spine_y) / $trunk_step))}]
for {set index 1} {$index <= $trunk_count} {incr index} {
    set y [expr {$spine_y + ($trunk_top - $spine_y) * $index / $trunk_count}]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $next -location [list $centre_x $y] \
        -buffer_name clock_trunk -net_name clock_trunk]
    lappend clock_cells $buffer
    set next [input_pin $buffer]
}

# Bank pins
# Each column's buffer drives the bank pins above and below it, and each half of the spine has a buffer midway
# between its columns, so that every pin sees the same wire and cells.
set columns {}
foreach term $bank_pins {
    dict lappend columns [format %.3f [lindex [term_xy $term] 0]] $term
}
set halves {}
foreach x [lsort -real [dict keys $columns]] {
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [sta_pins [dict get $columns $x]] \
        -location [list $x $spine_y] -buffer_name clock_column -net_name clock_column]
    lappend clock_cells $buffer
    dict lappend halves [expr {$x < $centre_x ? "west" : "east"}] [list $x [input_pin $buffer]]
}
set half_pins {}
dict for {half entries} $halves {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap entry $entries { lindex $entry 1 }] \
        -location [list $x $spine_y] -buffer_name clock_half -net_name clock_half]
    lappend clock_cells $buffer
    lappend half_pins [input_pin $buffer]
}

# Top registers
# Every top register hangs on one tap beside the root, with a short tree of its own below it. Lining up only the
# registers at the bank pins and leaving the rest early fails on the paths from the crossbar stations into port
# 8, which have far less slack than the bank's insertion delay. The delay that lines them up with the banks
# therefore goes between root and tap, where every path between two top registers shares it.
set tap_x [expr {$centre_x + $clock_tap_offset}]
set tap [insert_buffer -buffer_cell $clock_root_buffer -load_pins [sta_pins $register_pins] \
    -location [list $tap_x $spine_y] -buffer_name clock_top -net_name clock_top]
lappend clock_cells $tap

# Gated branches
# The clock gates hang on the tap, and the free registers behind a buffer of their own, so that every branch below
# the tap starts with one cell. The tree builder builds a tree only on the nets it is given, so every branch joins
# the list.
set free_pins {}
set gates {}
foreach term [[output_net $tap] getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free_pins $term
    }
}
set free [insert_buffer -buffer_cell $clock_root_buffer -load_pins [sta_pins $free_pins] \
    -location [list $tap_x $spine_y] -buffer_name clock_free -net_name clock_free]
lappend clock_cells $free
set branches [list [list [input_pin $free] $free_pins]]
set tree_nets [list [output_net $tap] [output_net $free]]
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set pins [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    lappend branches [list [sta::db_to_sta_pin [$gate findITerm CLK]] $pins]
    lappend tree_nets $net
}
set flop_pins [concat {*}[lmap branch $branches { lindex $branch 1 }]]
puts [format "clock: %d gates and %d free registers below the tap, %d registers in all" \
    [llength $gates] [llength $free_pins] [llength $flop_pins]]
set register_clock_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis -clk_nets [concat [lmap net $tree_nets { $net getName }] [list [$register_clock_net getName]]] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch balance
# The tree builder balances each branch on its own, so a gate's branch, with the gate's delay on top, and the free
# branch arrive at different times. Delay buffers go ahead of each early branch until its registers' mean arrival
# at SS is within half a buffer of the latest branch.
proc mean_arrival {pins corner} {
    set total 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$total / max($count, 1)}
}
proc branch_sample {pins} {
    set step [expr {[llength $pins] > 4 * $::clock_sample_step ? $::clock_sample_step : 1}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [sta::db_to_sta_pin [lindex $pins $index]]
    }
    return $sample
}
set arrivals {}
foreach branch $branches {
    lappend arrivals [mean_arrival [branch_sample [lindex $branch 1]] slow]
}
set latest [tcl::mathfunc::max {*}$arrivals]
set latest_head [get_full_name [lindex $branches [lsearch -exact $arrivals $latest] 0]]
set balance_count 0
foreach branch $branches arrival $arrivals {
    lassign $branch head pins
    set sample [branch_sample $pins]
    lassign [[sta::sta_to_db_pin $head] getAvgXY] found head_x head_y
    if {[llength $sample] == 0} {
        error "clock: a gate at [get_full_name $head] drives no register"
    }
    set step 0.0
    while {$latest - $arrival > $step / 2} {
        set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $head \
            -location [list [expr {$head_x / double($dbu)}] [expr {$head_y / double($dbu)}]] \
            -buffer_name clock_balance -net_name clock_balance]
        lappend clock_cells $buffer
        incr balance_count
        set head [input_pin $buffer]
        estimate_parasitics -placement
        set after [mean_arrival $sample slow]
        set step [expr {$after - $arrival}]
        set arrival $after
    }
}
puts [format "clock: %d delay buffers balance %d branches to %.1f ps at SS, the latest at %s" $balance_count \
    [llength $branches] $latest $latest_head]

# Delay to the tap
# The bank's run gives the mean clock latency of its port registers at each corner. Delay buffers go between root
# and tap until the top's registers lie clock_alignment behind those at SS, measured on every
# clock_sample_step-th register.
set port_latency {}
foreach {corner tag} {slow SS fast FF} {
    dict set port_latency $corner [string trim [read [open $build/../bank/views/bank_${tag}_port_latency.txt]]]
}
set sample [branch_sample $flop_pins]
set bank_clock_pins [sta_pins $bank_pins]
proc alignment {corner} {
    global sample bank_clock_pins port_latency
    set ports [expr {[mean_arrival $bank_clock_pins $corner] + [dict get $port_latency $corner]}]
    expr {[mean_arrival $sample $corner] - $ports}
}

set chain_head [input_pin $tap]
set step 0.0
set gap [expr {$clock_alignment - [alignment slow]}]
while {$gap > $step / 2} {
    set before [alignment slow]
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $chain_head \
        -location [list $tap_x $spine_y] -buffer_name clock_delay -net_name clock_delay]
    lappend clock_cells $buffer
    set chain_head [input_pin $buffer]
    estimate_parasitics -placement
    set after [alignment slow]
    set step [expr {$after - $before}]
    set gap [expr {$clock_alignment - $after}]
}

# Delay to the banks
# Where the latest branch leaves the top's registers more than clock_alignment behind the banks' port registers,
# buffers go between root and both halves of the H instead, until the banks catch up. They are as strong as the
# H's own, since a delay buffer there moved the banks by 86 ps at once.
set step 0.0
set gap [expr {[alignment slow] - $clock_alignment}]
set bank_delay_count 0
while {$gap > $step / 2} {
    set before [alignment slow]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $half_pins \
        -location [list $centre_x $spine_y] -buffer_name clock_bank_delay -net_name clock_bank_delay]
    lappend clock_cells $buffer
    incr bank_delay_count
    set half_pins [list [input_pin $buffer]]
    estimate_parasitics -placement
    set after [alignment slow]
    set step [expr {$before - $after}]
    set gap [expr {$after - $clock_alignment}]
    if {$step <= 0} { error "clock: a delay buffer ahead of the banks moved them by $step ps" }
}
puts "clock: $bank_delay_count buffers ahead of the banks"
set_dont_touch $clock_cells
puts [format "clock: %d cells on the trunk, the H and the delay" [llength $clock_cells]]
set free_sample [branch_sample $free_pins]
set gated_sample [branch_sample [lrange $flop_pins [llength $free_pins] end]]
foreach corner {slow fast} {
    puts [format "clock: at %s the top's registers lie %.1f ps behind the banks' port registers" \
        $corner [alignment $corner]]
    puts [format "clock: at %s the gated registers lie %.1f ps behind the free ones" \
        $corner [expr {[mean_arrival $gated_sample $corner] - [mean_arrival $free_sample $corner]}]]
}
