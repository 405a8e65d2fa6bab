# Top clock: a trunk down the centre channel, an H along the spine to the bank pins, and the top's registers on
# short branches below a tap, lined up with each other and with the banks' port registers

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

# Port registers
# The registers behind the top's ports on clk form branches of their own, so that their arrival can be set to the
# reference that the port budgets count from. Without that, those behind deep gated branches lay some 50 ps
# behind it at SS.
set core_inputs [get_ports -filter "direction == input" {srs_* pred_ready scan_in*}]
set core_outputs [get_ports -filter "direction == output" {srs_ready pred_* scan_out*}]
set port_registers {}
foreach cell [concat [get_fanout -from $core_inputs -endpoints_only -only_cells] \
    [get_fanin -to $core_outputs -startpoints_only -only_cells]] {
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Gate clones
# A clone takes the gate's clock, enable and test enable and drives the given registers from their centre. Each
# gate's port registers get a clone, and a gate with more than clock_gate_registers others gets one for every
# such share, split along the spine, so that no wide branch sets the top's latency. The clone's net takes a name of
# its own, since the sign-off's parasitics reader mistook a net for the clone of the same name.
proc clone_gate {gate terms name} {
    global block dbu
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
    }
    set branch [odb::dbNet_create $block ${name}_clock]
    $branch setSigType CLOCK
    [$clone findITerm GCLK] connect $branch
    set sum_x 0.0
    set sum_y 0.0
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $term disconnect
        $term connect $branch
    }
    $clone setLocation [expr {int($sum_x / [llength $terms])}] [expr {int($sum_y / [llength $terms])}]
    $clone setPlacementStatus PLACED
    return $clone
}
set clone_count 0
set port_clone_count 0
foreach term [[output_net $tap] getITerms] {
    set gate [$term getInst]
    if {![$term isInputSignal] || ![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set ports {}
    set others {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        if {[dict exists $port_registers [[$sink getInst] getName]]} {
            lappend ports $sink
        } else {
            lappend others $sink
        }
    }
    if {[llength $ports] && [llength $others]} {
        clone_gate $gate $ports clock_port_gate_[incr port_clone_count]
    }
    set shares [expr {int(ceil([llength $others] / double($clock_gate_registers)))}]
    if {$shares < 2} continue
    set others [lsort -real -index 0 [lmap sink $others { list [lindex [term_xy $sink] 0] $sink }]]
    set size [expr {int(ceil([llength $others] / double($shares)))}]
    for {set share 1} {$share < $shares} {incr share} {
        set terms [lmap entry [lrange $others [expr {$share * $size}] [expr {($share + 1) * $size - 1}]] { lindex $entry 1 }]
        clone_gate $gate $terms clock_gate_clone_[incr clone_count]
    }
}
puts "clock: $clone_count gate clones by region and $port_clone_count for port registers"

# Gated branches
# The clock gates hang on the tap, and the free registers and the free port registers behind a buffer each, so that
# every branch below the tap starts with one cell. The tree builder builds a tree only on the nets it is given, so every branch joins
# the list.
set free_pins {}
set free_port_pins {}
set gates {}
foreach term [[output_net $tap] getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {[dict exists $port_registers [$inst getName]]} {
        lappend free_port_pins $term
    } else {
        lappend free_pins $term
    }
}
set free [insert_buffer -buffer_cell $clock_root_buffer -load_pins [sta_pins $free_pins] \
    -location [list $tap_x $spine_y] -buffer_name clock_free -net_name clock_free]
lappend clock_cells $free
set branches [list [list [input_pin $free] $free_pins]]
set tree_nets [list [output_net $tap] [output_net $free]]
if {[llength $free_port_pins]} {
    set ports_buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [sta_pins $free_port_pins] \
        -location [list $tap_x $spine_y] -buffer_name clock_ports -net_name clock_ports]
    lappend clock_cells $ports_buffer
    lappend branches [list [input_pin $ports_buffer] $free_port_pins]
    lappend tree_nets [output_net $ports_buffer]
}
set gated_pins {}
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set pins [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    lappend branches [list [sta::db_to_sta_pin [$gate findITerm CLK]] $pins]
    lappend gated_pins {*}$pins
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

# A delay buffer stays only where it brings the alignment closer to its aim. Otherwise it is taken out again and
# the chain ends, since one buffer ahead of the H moved the banks by 40 ps past the aim in trial T36.
proc take_back {buffer} {
    set cell [sta::sta_to_db_inst $buffer]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    foreach term [$output getITerms] {
        if {![$term isInputSignal]} continue
        $term disconnect
        $term connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

set chain_head [input_pin $tap]
set tap_delay_count 0
while {[alignment slow] < $clock_alignment} {
    set before [alignment slow]
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $chain_head \
        -location [list $tap_x $spine_y] -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
    set after [alignment slow]
    if {abs($after - $clock_alignment) >= abs($before - $clock_alignment)} {
        take_back $buffer
        break
    }
    lappend clock_cells $buffer
    incr tap_delay_count
    set chain_head [input_pin $buffer]
}

# Delay to the banks
# Where the latest branch leaves the top's registers more than clock_alignment behind the banks' port registers,
# buffers go between root and both halves of the H instead, until the banks catch up. They are as strong as the
# H's own, since a delay buffer there moved the banks by 86 ps at once.
set bank_delay_count 0
while {[alignment slow] > $clock_alignment} {
    set before [alignment slow]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $half_pins \
        -location [list $centre_x $spine_y] -buffer_name clock_bank_delay -net_name clock_bank_delay]
    estimate_parasitics -placement
    set after [alignment slow]
    if {$after >= $before} { error "clock: a delay buffer ahead of the banks moved them by [expr {$before - $after}] ps" }
    if {abs($after - $clock_alignment) >= abs($before - $clock_alignment)} {
        take_back $buffer
        break
    }
    lappend clock_cells $buffer
    incr bank_delay_count
    set half_pins [list [input_pin $buffer]]
}
puts "clock: $tap_delay_count delay buffers ahead of the tap and $bank_delay_count ahead of the banks"
set_dont_touch $clock_cells
puts [format "clock: %d cells on the trunk, the H and the delay" [llength $clock_cells]]
set free_sample [branch_sample $free_pins]
set gated_sample [branch_sample $gated_pins]
set port_pins [sta_pins [lmap term $flop_pins { expr {[dict exists $port_registers [[$term getInst] getName]] ? $term : [continue]} }]]
foreach corner {slow fast} {
    puts [format "clock: at %s the top's registers lie %.1f ps behind the banks' port registers" \
        $corner [alignment $corner]]
    puts [format "clock: at %s the gated registers lie %.1f ps behind the free ones" \
        $corner [expr {[mean_arrival $gated_sample $corner] - [mean_arrival $free_sample $corner]}]]
    puts [format "clock: at %s the %d port registers lie %.1f ps behind the top's registers" $corner \
        [llength $port_pins] [expr {[mean_arrival $port_pins $corner] - [mean_arrival $sample $corner]}]]
}
