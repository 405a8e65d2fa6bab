# Timing of the top's Liberty model against flat timing of both levels, on the stream, register port and reset pins

set root [file normalize [file join [file dirname [info script]] ../..]]
set limit 5.0
set failed_result "liberty check: not measured (%s), limit $limit ps: FAIL"

# The check's own constraints: no derate, uncertainty or driver, the views' load, and every delay 0 ps from the
# clock edge at the port. An input's setup figure is then the latest arrival after that edge that still meets
# setup (negative) or the time before it (positive), its hold figure the time after the edge for which it must
# stay, and an output's figures its latest and earliest change after the edge. The period drops out of them.
# The exceptions of the functional mode take the period as their bound, so that on a bounded path the setup
# figure is the share of the bound that the macro takes.
set period 1000.0
set output_load 5

source [file join [file dirname [info script]] common.tcl]

# Top ports as the netlist declares them
proc top_ports {netlist} {
    set ports {}
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $channel
    if {![llength $ports]} {
        error "$netlist declares no port"
    }
    return $ports
}

# One instance of the model behind ports of the same names
proc write_wrapper {ports file} {
    set names [lmap port $ports { lindex $port 2 }]
    set channel [open $file w]
    puts $channel "module gyrfalcon_model ([join $names {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  gyrfalcon model ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
}

# Figures of each port at each corner
proc figures {ports} {
    global period
    set found {}
    foreach port $ports {
        set direction [get_property [get_ports $port] direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach scene {slow fast} {
            foreach delay {max min} {
                set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -scene $scene \
                    -group_path_count 1 -sort_by_slack]
                if {![llength $paths]} {
                    dict set found [list $port $scene $delay] none
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                if {$direction eq "input"} {
                    set figure [expr {$delay eq "max" ? $period - $slack : -$slack}]
                } else {
                    set figure [expr {$delay eq "max" ? $period - $slack : $slack}]
                }
                dict set found [list $port $scene $delay] $figure
            }
        }
    }
    return $found
}

# The register port and its reset are timed on reg_clk, every other port on clk.
proc port_clock {port} {
    return [expr {[string match reg_* $port] ? "reg_clk" : "clk"}]
}

proc constrain {ports} {
    global period output_load
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name reg_clk -period $period [get_ports reg_clk]
    set_propagated_clock [all_clocks]

    # Exceptions of the functional mode
    set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
    set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

    foreach port $ports {
        set object [get_ports $port]
        set clock [port_clock $port]
        if {[get_property $object direction] eq "input"} {
            set_input_delay 0 -clock $clock $object
        } else {
            set_output_delay 0 -clock $clock $object
            set_load $output_load $object
        }
    }
}

# Port names from patterns; a pattern that matches no port is an error
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "no port $pattern"
        }
        lappend names {*}[lmap port $matched { get_full_name $port }]
    }
    return $names
}

proc libraries {} {
    global root
    source $root/flow/settings/common.tcl
    set_thread_count $threads
    return [corner_views]
}

# The model in a wrapper; writes its figures for the flat side
proc model_side {patterns} {
    set netlist [input_file [setting LIBERTY_TOP_NETLIST]]
    set slow_model [input_file [setting LIBERTY_MODEL_SS]]
    set fast_model [input_file [setting LIBERTY_MODEL_FF]]
    set folder [setting LIBERTY_REPORTS]
    file mkdir $folder

    libraries
    read_liberty $slow_model
    read_liberty $fast_model
    write_wrapper [top_ports $netlist] $folder/wrapper.v
    read_verilog $folder/wrapper.v
    link_design gyrfalcon_model
    set_mode check
    define_scene slow -mode check -liberty $slow_model
    define_scene fast -mode check -liberty $fast_model
    set ports [port_names $patterns]
    constrain $ports

    set channel [open $folder/model.txt w]
    dict for {key figure} [figures $ports] {
        puts $channel [list {*}$key $figure]
    }
    close $channel
    puts "model figures: [llength $ports] ports"
    return 0
}

# Flat timing of the top with each bank's netlist and parasitics; compares with the model's figures
proc flat_side {patterns} {
    set top_netlist [input_file [setting LIBERTY_TOP_NETLIST]]
    set top_spef [input_file [setting LIBERTY_TOP_SPEF]]
    set bank_netlist [input_file [setting LIBERTY_BANK_NETLIST]]
    set bank_spef [input_file [setting LIBERTY_BANK_SPEF]]
    set folder [setting LIBERTY_REPORTS]
    set model_figures [input_file $folder/model.txt]

    set views [libraries]
    read_views $views
    read_verilog $top_netlist
    read_verilog $bank_netlist
    link_design gyrfalcon
    set_mode check
    define_scene slow -mode check -liberty [dict get $views slow]
    define_scene fast -mode check -liberty [dict get $views fast]
    read_spef $top_spef
    foreach bank [get_cells -filter "ref_name == bank" *] {
        read_spef -path [get_full_name $bank] $bank_spef
    }
    set ports [port_names $patterns]
    constrain $ports
    set flat [figures $ports]

    set model {}
    set channel [open $model_figures]
    while {[gets $channel line] >= 0} {
        dict set model [lrange $line 0 2] [lindex $line 3]
    }
    close $channel

    # Table, the largest difference of each check, and the figures that one side lacks or that differ by more
    # than the limit
    set names {slow,max "setup (SS)" slow,min "hold (SS)" fast,max "setup (FF)" fast,min "hold (FF)"}
    set report [open $folder/liberty_check.txt w]
    puts $report "# The top's Liberty model against flat timing of both levels, in ps"
    puts $report "# Each delay is 0 ps from the edge of the port's clock at its port (reg_clk for reg_*, clk otherwise);"
    puts $report "# no derate, uncertainty or driver; ${::output_load} fF on outputs. The functional mode's exceptions between"
    puts $report "# reg_clk and clk and on rst_n and reg_rst_n apply, with the ${::period} ps period as every bound."
    puts $report "# Inputs: setup is the latest arrival after the edge that meets setup (negative) or the time before it,"
    puts $report "# on a bounded path the share of the bound inside the macro, and hold the time after the edge for which"
    puts $report "# the input must stay. Outputs: latest and earliest change."
    puts $report [format "%-16s %-6s %-12s %10s %10s %10s" port dir check flat model difference]
    set untimed {}
    set one_sided {}
    set beyond {}
    set worst {}
    foreach port $ports {
        set direction [get_property [get_ports $port] direction]
        set timed 0
        foreach scene {slow fast} {
            foreach delay {max min} {
                set key [list $port $scene $delay]
                set name [dict get $names $scene,$delay]
                set flat_figure [dict get $flat $key]
                set model_figure [expr {[dict exists $model $key] ? [dict get $model $key] : "none"}]
                if {$flat_figure eq "none" || $model_figure eq "none"} {
                    if {$flat_figure ne $model_figure} {
                        lappend one_sided "$port $name"
                    }
                    puts $report [format "%-16s %-6s %-12s %10s %10s %10s" $port $direction $name $flat_figure \
                        $model_figure -]
                    continue
                }
                set timed 1
                set difference [expr {$model_figure - $flat_figure}]
                if {![dict exists $worst $name] || abs($difference) > abs([dict get $worst $name])} {
                    dict set worst $name $difference
                }
                if {abs($difference) > $::limit} {
                    lappend beyond [format "%s %s %+.1f ps" $port $name $difference]
                }
                puts $report [format "%-16s %-6s %-12s %10.1f %10.1f %+10.1f" $port $direction $name $flat_figure \
                    $model_figure $difference]
            }
        }
        if {!$timed} {
            lappend untimed $port
        }
    }
    puts $report ""
    set lines {}
    dict for {name difference} $worst {
        lappend lines [format "largest difference, %s: %+.1f ps" $name $difference]
    }
    if {[llength $beyond]} {
        lappend lines "beyond the limit: [join $beyond {, }]"
    }
    if {[llength $untimed] || [llength $one_sided]} {
        set causes {}
        if {[llength $untimed]} {
            lappend causes "no path at [join $untimed {, }]"
        }
        if {[llength $one_sided]} {
            lappend causes "a path on one side only for [join $one_sided {, }]"
        }
        lappend lines [format $::failed_result [join $causes {; }]]
        set status 1
    } else {
        set setup [expr {max(abs([dict get $worst "setup (SS)"]), abs([dict get $worst "setup (FF)"]))}]
        set hold [expr {max(abs([dict get $worst "hold (SS)"]), abs([dict get $worst "hold (FF)"]))}]
        set verdict [expr {[llength $beyond] ? "FAIL" : "PASS"}]
        lappend lines [format "liberty check: model within %.1f ps of flat timing on setup and %.1f ps on hold, %d ports, limit %.1f ps: %s" \
            $setup $hold [llength $ports] $::limit $verdict]
        set status [expr {$verdict eq "PASS" ? 0 : 1}]
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
    return $status
}

proc measure {} {
    set patterns [setting LIBERTY_PORTS]
    switch -- [setting LIBERTY_SIDE] {
        model { return [model_side $patterns] }
        flat { return [flat_side $patterns] }
        default { error "LIBERTY_SIDE is model or flat" }
    }
}

if {[catch {measure} status]} {
    puts [format $failed_result $status]
    exit 2
}
exit $status
