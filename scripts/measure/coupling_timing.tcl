# Functional-mode slack at SS and FF with and without wire coupling, of the bank or of the top with its banks

set root [file normalize [file join [file dirname [info script]] ../..]]
set failed_result "coupling timing: not measured (%s): FAIL"

source [file join [file dirname [info script]] common.tcl]

# Where a path lies: the bank instance that holds both ends, across a bank edge, or the level's own
proc path_place {start end banks level} {
    foreach bank $banks {
        set prefix "[get_full_name $bank]/"
        if {[string first $prefix $start] == 0 && [string first $prefix $end] == 0} {
            return [get_full_name $bank]
        }
    }
    foreach bank $banks {
        set prefix "[get_full_name $bank]/"
        if {[string first $prefix $start] == 0 || [string first $prefix $end] == 0} {
            return across
        }
    }
    return $level
}

proc measure {} {
    global root

    set level [setting COUPLING_LEVEL]
    if {$level ni {bank top}} {
        error "COUPLING_LEVEL is $level, not bank or top"
    }
    set bank_netlist [input_file [setting COUPLING_BANK_NETLIST]]
    set bank_spef [input_file [setting COUPLING_BANK_SPEF]]
    set bank_coupled [input_file [setting COUPLING_BANK_COUPLED]]
    if {$level eq "top"} {
        set top_netlist [input_file [setting COUPLING_TOP_NETLIST]]
        set top_spef [input_file [setting COUPLING_TOP_SPEF]]
        set top_coupled [input_file [setting COUPLING_TOP_COUPLED]]
    }
    set sdc [input_file [setting [expr {$level eq "top" ? "COUPLING_TOP_SDC" : "COUPLING_BANK_SDC"}]]]
    set report_folder [setting COUPLING_REPORTS]
    set path_count 10
    file mkdir $report_folder

    # Libraries
    source $root/flow/settings/common.tcl
    set_thread_count $threads
    set views [corner_views]
    read_views $views

    # Netlists
    # The top is timed flat on the bank's own netlist and parasitics, because the bank's timing views carry
    # no coupling.
    read_verilog $bank_netlist
    if {$level eq "top"} {
        read_verilog $top_netlist
        link_design gyrfalcon
        set banks [get_cells -filter "ref_name == bank" *]
        if {[llength $banks] == 0} {
            error "the top has no bank instance"
        }
        set spef $top_spef
        set coupled $top_coupled
    } else {
        link_design bank
        set banks {}
        set spef $bank_spef
        set coupled $bank_coupled
    }

    # Scenes, parasitics and constraints
    read_functional_mode $views $spef $bank_spef $banks $sdc

    # Slack without coupling, on the flow's hand-off parasitics
    set checks {setup slow max hold fast min}
    set slack {}
    foreach {check corner delay} {setup slow max setup fast max hold slow min hold fast min} {
        dict set slack $check $corner plain [worst_slack -$delay -scene $corner]
    }
    foreach {check corner delay} $checks {
        report_checks -path_delay $delay -scene $corner -group_path_count $path_count -digits 1 \
            > $report_folder/${check}_plain.txt
    }

    # Parasitics with coupling
    # The timer has no crosstalk windows, so every coupling counts twice on late arrivals and not at all on
    # early ones, as if each neighbour switched against the wire for setup and with it for hold.
    read_parasitics $coupled $bank_coupled $banks {-max -keep_capacitive_coupling -coupling_reduction_factor 2}
    read_parasitics $coupled $bank_coupled $banks {-min -coupling_reduction_factor 0}
    with_output_to_variable text { report_net_couplings }
    if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $text -> late_wires coupling]} {
        error "cannot read the coupling sums of report_net_couplings"
    }
    if {$coupling <= 0} {
        error "the parasitics with coupling hold no coupling capacitance"
    }
    set wires [expr {$late_wires - $coupling}]

    # Slack with coupling
    foreach {check corner delay} {setup slow max setup fast max hold slow min hold fast min} {
        dict set slack $check $corner coupled [worst_slack -$delay -scene $corner]
    }
    set paths {}
    foreach {check corner delay} $checks {
        set ends [find_timing_paths -path_delay $delay -scene $corner -group_path_count $path_count -sort_by_slack]
        if {[llength $ends] < $path_count} {
            error "[llength $ends] $check paths found at $corner, not $path_count"
        }
        foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
            lappend paths [list $check $corner $delay [get_property $end startpoint] [get_property $end endpoint] \
                [get_property $end slack]]
        }
        report_checks -path_delay $delay -scene $corner -group_path_count $path_count -digits 1 \
            > $report_folder/${check}_coupled.txt
    }

    # The same paths without coupling
    read_parasitics $spef $bank_spef $banks {}
    set rows {}
    foreach path $paths {
        lassign $path check corner delay start end coupled_slack
        set start_name [get_full_name $start]
        set end_name [get_full_name $end]
        set ends [find_timing_paths -from $start -to $end -path_delay $delay -scene $corner]
        if {[llength $ends] == 0} {
            error "no path from $start_name to $end_name without coupling"
        }
        set plain_slack [get_property [lindex $ends 0] slack]
        lappend rows [list $check $corner $plain_slack $coupled_slack [path_place $start_name $end_name $banks $level] \
            $start_name $end_name]
    }

    # Summary
    set tags {slow SS fast FF}
    set lines {}
    lappend lines [format "%s wire capacitance%s %.1f pF, of it coupling %.1f pF (%.1f%%)" $level \
        [expr {$level eq "top" ? " with the banks'" : ""}] [expr {$wires / 1000}] [expr {$coupling / 1000}] \
        [expr {100 * $coupling / $wires}]]
    foreach {check corner} {setup slow setup fast hold slow hold fast} {
        set plain [dict get $slack $check $corner plain]
        set coupled [dict get $slack $check $corner coupled]
        lappend lines [format "%s %-5s (%s) WNS without coupling %8.1f ps, with %8.1f ps, change %8.1f ps" \
            $level $check [dict get $tags $corner] $plain $coupled [expr {$coupled - $plain}]]
    }
    foreach {check corner delay} $checks {
        set changes {}
        foreach row $rows {
            lassign $row row_check row_corner plain coupled
            if {$row_check eq $check} {
                lappend changes [expr {$coupled - $plain}]
            }
        }
        set change [tcl::mathfunc::min {*}$changes]
        lappend lines [format "%s %-5s (%s) ten worst paths with coupling, largest change %.1f ps" \
            $level $check [dict get $tags $corner] $change]
    }
    set table {}
    lappend table [format "%-5s %-4s %9s %9s %9s  %-7s %s" check rank without with change place "startpoint -> endpoint"]
    set rank 0
    foreach row $rows {
        lassign $row check corner plain coupled place start end
        set rank [expr {$rank % $path_count + 1}]
        lappend table [format "%-5s %-4d %9.1f %9.1f %9.1f  %-7s %s -> %s" $check $rank $plain $coupled \
            [expr {$coupled - $plain}] $place $start $end]
    }

    set summary [open $report_folder/summary.txt w]
    foreach line [concat $lines $table] {
        puts $line
        puts $summary $line
    }
    close $summary

    set result [format "coupling timing, %s: setup WNS %.1f ps with coupling and %.1f ps without at SS, hold WNS %.1f ps and %.1f ps at FF, guard without a limit: REPORTED" \
        $level [dict get $slack setup slow coupled] [dict get $slack setup slow plain] \
        [dict get $slack hold fast coupled] [dict get $slack hold fast plain]]
    puts $result
    return 0
}

if {[catch {measure} status]} {
    puts [format $failed_result $status]
    exit 2
}
exit $status
