# Views of a level for the level above: abstract LEF, a timing model and, for the bank, the port registers' clock
# latency, one corner a session

set input_db $::env(FLOW_BUILD)/finish/final.odb
set clock_tree_built 1
set views_corner $::env(FLOW_CORNER)
set views_without_drivers 1
source [file join [file dirname [info script]] load.tcl]
file mkdir $build/views

# Constraints without drivers
# A driver on clk must stay out of the views, because OpenSTA's model counts its delay into every arc and the
# latency report counts it too. The bank's constraints leave their drivers out in a views session, but the top's
# drive every input in any session, so the top is timed on a copy without those lines. The copy is read as a new
# mode, which takes the place of the flow's mode and its constraints.
if {$level eq "gyrfalcon"} {
    set source [open $sdc_func]
    set lines [split [read $source] \n]
    close $source
    set views_sdc $build/views/${top}_views.sdc
    set copy [open $views_sdc w]
    puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $copy
    set_mode views
    read_sdc $views_sdc
    set_propagated_clock [all_clocks]
}
read_spef $build/finish/final.spef

# The model carries no derate, because the level above derates the block's arcs as their own cells.
unset_timing_derate
set tag [dict get $corner_tags $views_corner]
write_timing_model -corner $views_corner -library_name ${top}_$tag -cell_name $top $build/views/${top}_$tag.lib
if {$views_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
report_clock_latency > $build/views/${top}_${tag}_latency.txt
if {$level eq "bank"} {
    # Port register latency
    # The top balances its own registers to the mean clock arrival at the registers behind the data ports, so that a
    # path across a bank pin sees no skew beyond that of the two trees.
    set data_inputs [get_ports -filter "direction == input" {fill_* xbi_* xbo_stop rst_n}]
    set data_outputs [get_ports -filter "direction == output" {xbi_stop xbo_*}]
    set port_registers [lsort -unique [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
        [get_fanin -to $data_outputs -startpoints_only -only_cells]]]
    set total 0.0
    set count 0
    foreach cell $port_registers {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq ""} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    set latency [open $build/views/${top}_${tag}_port_latency.txt w]
    puts $latency [format %.2f [expr {$total / $count}]]
    close $latency
    puts "port registers: $count, mean clock latency [format %.2f [expr {$total / $count}]] ps"
}
if {$level eq "gyrfalcon"} {
    # Clock arrivals
    # Mean, least and most clk arrival at the bank clock pins, the top's clock gates and the registers behind
    # them and behind no gate, and reg_clk's at the register port, for the integration notes.
    set block [ord::get_db_block]
    set bank_pins {}
    set gate_pins {}
    set gated {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend bank_pins [sta::db_to_sta_pin [$inst findITerm clk]]
        } elseif {[regexp {^ICG} [$master getName]]} {
            lappend gate_pins [sta::db_to_sta_pin [$inst findITerm CLK]]
            set nets [list [[$inst findITerm GCLK] getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach term [$net getITerms] {
                    if {![$term isInputSignal]} continue
                    set load [$term getInst]
                    if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                        lappend nets [[$load findITerm Y] getNet]
                    } else {
                        dict set gated [$load getName] 1
                    }
                }
            }
        }
    }
    set gated_pins {}
    set free_pins {}
    foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
        if {[string match u_bank* [get_full_name $pin]]} continue
        if {[dict exists $gated [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            lappend gated_pins $pin
        } else {
            lappend free_pins $pin
        }
    }
    set register_port_pins [get_pins -quiet [all_registers -clock reg_clk -clock_pins]]
    set arrivals [open $build/views/${top}_${tag}_arrivals.txt w]
    puts $arrivals "# group count mean least most, ps from the clock's port"
    foreach {group pins} [list bank_clock_pins $bank_pins clock_gates $gate_pins gated_registers $gated_pins \
        free_registers $free_pins register_port $register_port_pins] {
        set values {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -digits 3 $pin]
            if {[regexp {\((?:reg_)?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend values [expr {($early + $late) / 2}]
            }
        }
        if {[llength $values] != [llength $pins] || ![llength $pins]} {
            error "views: clock arrivals of $group read at [llength $values] of [llength $pins] pins"
        }
        puts $arrivals [format "%s %d %.1f %.1f %.1f" $group [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values]]
    }
    close $arrivals

    # Reset recovery without clock latency
    # The constraints bound rst_n and reg_rst_n from their pins with -ignore_clock_latency, but the model's recovery
    # arcs count from the clock pin and so credit the reset with the clock's insertion delay. A second model with
    # ideal clocks, at the clock slew of each reset's worst synchronizer, gives the recovery margins without it,
    # and its tables of the two reset pins replace those of the first. The first stays beside it as _plain.lib.
    set model $build/views/${top}_$tag.lib
    set plain $build/views/${top}_${tag}_plain.lib
    set ideal $build/views/${top}_${tag}_ideal.lib
    file rename -force $model $plain
    foreach {reset clock} {rst_n clk reg_rst_n reg_clk} {
        set path [lindex [find_timing_paths -from [get_ports $reset] -path_delay max -sort_by_slack] 0]
        set_clock_transition [get_property [get_property $path endpoint_clock_pin] slew_max_rise] [get_clocks $clock]
    }
    unset_propagated_clock [all_clocks]
    write_timing_model -corner $views_corner -library_name ${top}_$tag -cell_name $top $ideal

    proc liberty_lines {file} {
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel
        return $lines
    }

    # Tables of a pin: group, template, first and last line of the values
    proc pin_tables {lines pin} {
        set first [lsearch -exact $lines "    pin(\"$pin\") \{"]
        set last [lsearch -exact -start [expr {max($first, 0)}] $lines "    \}"]
        if {$first < 0 || $last < 0} {
            error "views: no pin $pin in the model"
        }
        set tables {}
        for {set index $first} {$index < $last} {incr index} {
            if {[regexp {^\s*(\w+)\((\w+)\) \{$} [lindex $lines $index] -> group template]} {
                lappend tables [list $group $template [expr {$index + 1}] \
                    [lsearch -regexp -start $index $lines {\);$}]]
            }
        }
        return $tables
    }

    # A template without its first index, the clock pin's slew
    proc template_body {lines name} {
        set first [lsearch -exact $lines "  lu_table_template($name) \{"]
        set last [lsearch -exact -start [expr {max($first, 0)}] $lines "  \}"]
        if {$first < 0 || $last < 0} {
            error "views: no template $name in the model"
        }
        return [lsearch -all -inline -not -regexp [lrange $lines $first+1 $last-1] {^\s*index_1\(}]
    }

    # Each row of a plain table takes the ideal table's row, which the clock pin's slew no longer moves.
    set lines [liberty_lines $plain]
    set ideal_lines [liberty_lines $ideal]
    foreach pin {rst_n reg_rst_n} {
        set tables [pin_tables $lines $pin]
        set ideal_tables [pin_tables $ideal_lines $pin]
        if {![llength $tables] || [llength $tables] != [llength $ideal_tables]} {
            error "views: $pin has [llength $tables] tables in the plain model, [llength $ideal_tables] in the ideal"
        }
        foreach table $tables ideal_table $ideal_tables {
            lassign $table group template first last
            lassign $ideal_table ideal_group ideal_template ideal_first ideal_last
            set rows {}
            foreach line [lrange $ideal_lines $ideal_first $ideal_last] {
                lappend rows [lindex [regexp -inline {"[^"]*"} $line] 0]
            }
            set body [template_body $lines $template]
            if {$group ne $ideal_group || $body ne [template_body $ideal_lines $ideal_template]
                || [llength [lsort -unique $rows]] != 1} {
                error "views: $pin $group of the ideal model does not fit the plain one"
            }
            for {set index $first} {$index <= $last} {incr index} {
                lset lines $index [regsub {"[^"]*"} [lindex $lines $index] [lindex $rows 0]]
            }
        }
    }
    set channel [open $model w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file delete $ideal
}
