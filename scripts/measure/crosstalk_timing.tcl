# Crosstalk delay with switching windows, functional mode at SS and FF, of the bank, the top on the bank's views
# or the top flat with its banks

set root [file normalize [file join [file dirname [info script]] ../..]]
set failed_result "crosstalk timing: not measured (%s): FAIL"
set step_started [clock milliseconds]

source [file join [file dirname [info script]] common.tcl]

# Requests to the parasitics writer, which answers with lines up to "done"
proc ask {writer request} {
    if {$request ne ""} {
        puts $writer $request
        flush $writer
    }
    set replies {}
    while {[gets $writer line] >= 0} {
        if {[string match "error *" $line]} {
            error "parasitics writer: [string range $line 6 end]"
        }
        if {$line eq "done" || [string match "ready *" $line]} {
            lappend replies $line
            return $replies
        }
        lappend replies $line
    }
    error "the parasitics writer stopped"
}

# Derived parasitics, per scene and min/max where the writer names them
proc read_derived {replies} {
    set active {}
    set count 0
    foreach reply $replies {
        set fields [split $reply]
        switch [lindex $fields 0] {
            spef {
                lassign $fields - scene corner path file
                set options {}
                if {$scene ne "all"} {
                    lappend options -corner $scene -$corner
                }
                if {$path ne "-"} {
                    lappend options -path $path
                }
                read_spef {*}$options $file
                incr count
            }
            active {
                dict set active [lindex $fields 1] [lrange $fields 2 3]
            }
        }
    }
    if {$count == 0} {
        error "the parasitics writer named no file"
    }
    return $active
}

# Worst and total negative slack of setup at SS and hold at FF
proc slacks {} {
    return [list [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
}

# Arrivals and slews of every net's pins, per scene at its driver, for the writer's windows. Where a net has no
# driver at this level, its first load stands in.
proc write_windows {file nets margin} {
    set ports [dict create]
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] $port
    }
    set properties {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall arrival_min_rise arrival_min_fall}
    sta::redirect_file_begin $file
    puts "margin $margin"
    foreach clock [all_clocks] {
        puts "clock [get_name $clock] [get_property $clock period]"
    }
    foreach net $nets {
        set drivers {}
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend loads $pin
            } else {
                lappend drivers $pin
            }
        }
        set name [get_full_name $net]
        set leaf [lindex [concat $drivers $loads] 0]
        if {[dict exists $ports $name] || [string first / $name] < 0} {
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} {
                    lappend loads $port
                } else {
                    lappend drivers $port
                }
            }
        }
        if {[llength $drivers] + [llength $loads] == 0} {
            continue
        }
        puts "net $name"
        if {$leaf ne ""} {
            puts "c [sta::pin_sim_logic_value $leaf]"
        }
        foreach pin $drivers {
            if {[llength [get_property $pin clocks]] > 0} {
                puts k
                break
            }
        }
        foreach pin $drivers {
            puts "d [lmap property $properties { get_property $pin $property }]"
        }
        foreach pin $loads {
            puts "l [lmap property $properties { get_property $pin $property }]"
        }
        set references [expr {[llength $drivers] ? $drivers : [lrange $loads 0 0]}]
        foreach scene {slow fast} {
            puts "s $scene"
            foreach pin $references {
                report_arrival -scene $scene $pin
            }
        }
    }
    sta::redirect_file_end
}

# Nets of a clock pin up the tree to the clock port or the level's edge
proc clock_nets {pin} {
    set found {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        lappend found [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set next {}
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[llength [get_property $input clocks]] > 0} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    return $found
}

# Nets on the worst paths, each with the worst slack of a path through it
proc write_victims {file count} {
    set victims [open $file w]
    foreach {check scene delay} {setup slow max hold fast min} {
        set seen {}
        foreach end [find_timing_paths -path_delay $delay -scene $scene -group_path_count $count \
                -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            set ends [lmap side {startpoint endpoint} { get_full_name [get_property $end $side] }]
            set nets {}
            foreach point [get_property $end points] {
                set net [get_nets -quiet -of_objects [sta::Path_pin $point]]
                if {$net ne ""} {
                    lappend nets [get_full_name $net]
                }
            }
            foreach side {startpoint endpoint} {
                set pin [get_property $end $side]
                set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] \
                    -filter "is_register_clock == 1"]
                foreach pin $clock_pin {
                    lappend nets {*}[clock_nets $pin]
                }
            }
            foreach net $nets {
                if {![dict exists $seen $net]} {
                    dict set seen $net 1
                    puts $victims [format "victim %s %s %.1f %s %s" $check $scene $slack $net [join $ends]]
                }
            }
        }
    }
    close $victims
}

# Crossbar and fill links of each bank, by name patterns of the RTL hierarchy. Each entry gives the link's name
# and its find_timing_paths options. The bank pins are through points, except the top's inbound ones, which end
# paths at the bank's timing view.
proc link_classes {level patterns} {
    set classes {}
    set fill [get_cells -quiet [dict get $patterns fill]]
    if {[llength $fill] == 0} {
        error "no fill register matches [dict get $patterns fill]"
    }
    for {set bank 0} {$bank < 8} {incr bank} {
        set instance [format [dict get $patterns bank] $bank]
        set input [get_cells -quiet [format [dict get $patterns input] $bank]]
        set output [get_cells -quiet [format [dict get $patterns output] $bank]]
        set outbound [get_pins -quiet $instance/[dict get $patterns outbound]]
        set inbound [get_pins -quiet $instance/[dict get $patterns inbound]]
        set fill_pins [get_pins -quiet $instance/[dict get $patterns fill_pins]]
        foreach {name objects} [list input $input output $output outbound $outbound inbound $inbound \
                fill_pins $fill_pins] {
            if {[llength $objects] == 0} {
                error "bank $bank: no $name object matches [format [dict get $patterns $name] $bank]"
            }
        }
        set end [expr {$level eq "top" ? "-to" : "-through"}]
        lappend classes "bank$bank.to_switch" [list -through $outbound -to $input]
        lappend classes "bank$bank.from_switch" [list -from $output $end $inbound]
        lappend classes "bank$bank.fill" [list -from $fill $end $fill_pins]
    }
    return $classes
}

# Worst setup slack at SS and hold at FF of each link, failing endpoints of each and its worst setup path
proc link_slacks {classes} {
    set result {}
    foreach {name options} $classes {
        set row {}
        foreach {scene delay} {slow max fast min} {
            set ends [find_timing_paths {*}$options -path_delay $delay -scene $scene -group_path_count 2000 \
                -endpoint_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                error "link $name finds no path at $scene"
            }
            set worst [lindex $ends 0]
            set failing {}
            foreach end $ends {
                if {[get_property $end slack] < 0} {
                    dict set failing [get_full_name [get_property $end endpoint]] 1
                }
            }
            lappend row [get_property $worst slack] [dict size $failing]
            if {$delay eq "max"} {
                set path $worst
            }
        }
        dict set result $name [list {*}$row $path]
    }
    return $result
}

# Top nets and cells of a path, for the wire lengths and places
proc path_top_objects {path} {
    set nets {}
    set cells {}
    foreach point [get_property $path points] {
        set pin [sta::Path_pin $point]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [string first / [get_full_name $net]] < 0} {
            lappend nets [get_full_name $net]
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[string first / $cell] < 0} {
            lappend cells $cell
        }
    }
    return [list [lsort -unique $nets] [lsort -unique $cells]]
}

proc step {name} {
    global step_started
    set now [clock milliseconds]
    puts [format "%s: %.1f s" $name [expr {($now - $step_started) / 1000.0}]]
    set step_started $now
}

proc measure {} {
    global root

    set level [setting CROSSTALK_LEVEL]
    if {$level ni {bank top flat}} {
        error "CROSSTALK_LEVEL is $level, not bank, top or flat"
    }
    set bank_netlist {}
    set bank_spef {}
    set bank_coupled {}
    set bank_def {}
    if {$level ne "top"} {
        set bank_netlist [input_file [setting CROSSTALK_BANK_NETLIST]]
        set bank_spef [input_file [setting CROSSTALK_BANK_SPEF]]
        set bank_coupled [input_file [setting CROSSTALK_BANK_COUPLED]]
        set bank_def [input_file [setting CROSSTALK_BANK_DEF]]
    }
    if {$level ne "bank"} {
        set top_netlist [input_file [setting CROSSTALK_TOP_NETLIST]]
        set top_spef [input_file [setting CROSSTALK_TOP_SPEF]]
        set top_coupled [input_file [setting CROSSTALK_TOP_COUPLED]]
        set top_def [input_file [setting CROSSTALK_TOP_DEF]]
    }
    if {$level eq "top"} {
        set bank_views [dict create slow [input_file [setting CROSSTALK_BANK_VIEW_SS]] \
            fast [input_file [setting CROSSTALK_BANK_VIEW_FF]]]
    }
    set sdc [input_file [setting [expr {$level eq "bank" ? "CROSSTALK_BANK_SDC" : "CROSSTALK_TOP_SDC"}]]]
    set python [setting CROSSTALK_PYTHON]
    set writer_script [input_file [file join [file dirname [info script]] crosstalk_parasitics.py]]
    set report_folder [setting CROSSTALK_REPORTS]
    set force_overlap [expr {[info exists ::env(CROSSTALK_FORCE_OVERLAP)] && $::env(CROSSTALK_FORCE_OVERLAP) eq "1"}]
    set iteration_limit [expr {[info exists ::env(CROSSTALK_ITERATIONS)] ? $::env(CROSSTALK_ITERATIONS) : 6}]
    set path_count 300
    set victim_count 3
    set tolerance 0.5
    file mkdir $report_folder
    set started [clock seconds]

    # Libraries
    source $root/flow/settings/common.tcl
    set_thread_count $threads
    set views [corner_views]
    if {$level eq "top"} {
        foreach corner {slow fast} {
            dict lappend views $corner [dict get $bank_views $corner]
        }
    }
    read_views $views

    # Netlists
    # The top alone takes the bank's timing views, which hold the bank's own wires without coupling. Flat, it
    # takes the bank's netlist and parasitics in every instance.
    if {$level eq "bank"} {
        read_verilog $bank_netlist
        link_design bank
        set banks {}
        set spef $bank_spef
        set coupled $bank_coupled
    } else {
        if {$level eq "flat"} {
            read_verilog $bank_netlist
        }
        read_verilog $top_netlist
        link_design gyrfalcon
        set banks {}
        if {$level eq "flat"} {
            set banks [get_cells -filter "ref_name == bank" *]
            if {[llength $banks] == 0} {
                error "the top has no bank instance"
            }
        } elseif {[llength [get_cells -filter "ref_name == bank" *]] == 0} {
            error "the top has no bank instance"
        }
        set spef $top_spef
        set coupled $top_coupled
    }

    step "netlists read"

    # Scenes, parasitics and constraints
    read_functional_mode $views $spef $bank_spef $banks $sdc

    # Windows widen at both ends by the SDCs' larger clock uncertainty, that of setup.
    set margin 20.0

    step "constraints read"

    # Link table objects, checked before the long steps
    set link_patterns {
        bank u_bank%d
        input u_xbar.g_input[%d].*
        output u_xbar.g_output[%d].*
        fill u_fill_bus.column_*
        outbound xbo_*
        inbound xbi_*
        fill_pins fill_*
    }
    # A changed pattern shows that a link which matches nothing fails.
    if {[info exists ::env(CROSSTALK_LINK_PATTERNS)]} {
        source [input_file $::env(CROSSTALK_LINK_PATTERNS)]
    }
    set links {}
    if {$level ne "bank"} {
        set links [link_classes $level $link_patterns]
    }

    # Parasitics writer
    set options [list --level $level --spef $coupled --output $report_folder]
    if {$level eq "bank"} {
        lappend options --def-file $bank_def
    } else {
        lappend options --def-file $top_def
    }
    if {$level eq "flat"} {
        lappend options --bank-spef $bank_coupled --bank-def $bank_def \
            --banks [join [lmap bank $banks { get_full_name $bank }]]
    }
    if {$force_overlap} {
        lappend options --force-overlap
    }
    # A grounded copy at another factor than 1 shows that the check below fails.
    if {[info exists ::env(CROSSTALK_GROUND_FACTOR)]} {
        lappend options --ground-factor $::env(CROSSTALK_GROUND_FACTOR)
    }
    set writer [open |[list $python $writer_script {*}$options 2>@ stderr] r+]
    set ready [ask $writer ""]
    if {![regexp {ready wire ([0-9.]+) coupling ([0-9.]+) pairs ([0-9]+)} [lindex $ready end] -> wires coupling pairs]} {
        error "parasitics writer: [lindex $ready end]"
    }
    if {$coupling <= 0} {
        error "the parasitics with coupling hold no coupling capacitance"
    }

    step "writer ready"

    # Plain reading, every coupling grounded once by the timer
    read_parasitics $coupled $bank_coupled $banks {}
    set plain [slacks]
    set plain_links [link_slacks $links]

    step "plain timing"

    # The same from the writer's grounded copy
    read_derived [ask $writer "derive grounded ground"]
    set grounded [slacks]
    foreach index {0 2} check {setup hold} {
        set difference [expr {abs([lindex $grounded $index] - [lindex $plain $index])}]
        if {$difference > $tolerance} {
            error [format "%s WNS of the grounded copy %.1f ps differs from the plain reading %.1f ps by %.1f ps" \
                $check [lindex $grounded $index] [lindex $plain $index] $difference]
        }
    }

    step "grounded copy timed"

    # Bound, every coupling twice on late arrivals and not at all on early ones
    read_parasitics $coupled $bank_coupled $banks {-max -keep_capacitive_coupling -coupling_reduction_factor 2}
    read_parasitics $coupled $bank_coupled $banks {-min -coupling_reduction_factor 0}
    set bound [slacks]

    step "bound timed"

    # Windows and timing in turn, until the worst slacks settle
    set nets [get_nets -hierarchical *]
    set previous $bound
    set history {}
    set converged 0
    for {set iteration 1} {$iteration <= $iteration_limit} {incr iteration} {
        set windows $report_folder/windows.txt
        write_windows $windows $nets $margin
        step "windows written"
        set replies [ask $writer "derive windowed $windows"]
        step "parasitics derived"
        set active [read_derived $replies]
        set current [slacks]
        step "derived parasitics timed"
        lappend history [list $iteration {*}$current $active]
        puts [format "iteration %d: setup WNS %.1f ps, hold WNS %.1f ps, switching pairs %s at SS and %s at FF" \
            $iteration [lindex $current 0] [lindex $current 2] [lindex [dict get $active slow] 0] \
            [lindex [dict get $active fast] 0]]
        if {abs([lindex $current 0] - [lindex $previous 0]) < $tolerance
                && abs([lindex $current 2] - [lindex $previous 2]) < $tolerance} {
            set converged 1
            break
        }
        set previous $current
    }
    if {!$converged} {
        error "the worst slacks did not settle in $iteration_limit iterations"
    }
    set windowed $current
    if {$force_overlap} {
        foreach index {0 2} check {setup hold} {
            set difference [expr {abs([lindex $windowed $index] - [lindex $bound $index])}]
            if {$difference > $tolerance} {
                error [format "%s WNS with every window overlapping %.1f ps differs from the bound %.1f ps" \
                    $check [lindex $windowed $index] [lindex $bound $index]]
            }
        }
    }
    if {[info exists ::env(CROSSTALK_EXPECT_BOUND)] && $::env(CROSSTALK_EXPECT_BOUND) eq "1"} {
        foreach index {0 2} check {setup hold} {
            set difference [expr {abs([lindex $windowed $index] - [lindex $bound $index])}]
            if {$difference > $tolerance} {
                error [format "%s WNS %.1f ps differs from the bound %.1f ps by %.1f ps" \
                    $check [lindex $windowed $index] [lindex $bound $index] $difference]
            }
        }
    }

    step "iterations"

    # Reports
    foreach {check corner delay} {setup slow max hold fast min} {
        report_checks -path_delay $delay -scene $corner -group_path_count 10 -digits 1 \
            > $report_folder/${check}_windowed.txt
    }
    write_victims $report_folder/victims.txt $path_count
    ask $writer "report $report_folder/victims.txt $report_folder/victims_table.txt $victim_count"

    step "victims"

    # Link table
    if {[llength $links]} {
        set windowed_links [link_slacks $links]
        set listing [open $report_folder/links_paths.txt w]
        sta::redirect_file_begin $report_folder/links_worst.txt
        dict for {name row} $windowed_links {
            set path [lindex $row 4]
            lassign [path_top_objects $path] nets cells
            puts $listing "link $name nets [join $nets] cells [join $cells]"
            puts "link $name"
            report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
                -path_delay max -scene slow -fields {input_pins slew cap} -digits 1
        }
        sta::redirect_file_end
        close $listing
        ask $writer "links $report_folder/links_paths.txt $report_folder/links_wires.txt"
        set link_wires [dict create]
        set places [open $report_folder/links_places.txt w]
        set source [open $report_folder/links_wires.txt]
        foreach line [split [string trimright [read $source]] \n] {
            if {[regexp {^link (\S+) nets \d+ wire (\S+) coupling (\S+) switching (\S+) aggressors (.*)$} $line \
                    -> name length total active aggressors]} {
                dict set link_wires $name [list $length $total $active $aggressors]
            } elseif {[string match "place *" $line]} {
                puts $places $line
            } else {
                error "links_wires.txt: cannot read line $line"
            }
        }
        close $source
        close $places
        set table [open $report_folder/links.txt w]
        set header [format "%-18s %9s %9s %5s %9s %9s %5s %8s %8s %8s  %s" link "setup SS" windowed fail \
            "hold FF" windowed fail "wire um" "cc fF" "sw fF" "worst windowed setup path: top 3 aggressors"]
        set link_lines [list $header]
        dict for {name row} $windowed_links {
            lassign [dict get $plain_links $name] plain_setup plain_setup_count plain_hold plain_hold_count
            lassign $row setup setup_count hold hold_count
            if {![dict exists $link_wires $name]} {
                error "no wire figures for link $name"
            }
            lassign [dict get $link_wires $name] length total active aggressors
            lappend link_lines [format "%-18s %9.1f %9.1f %5d %9.1f %9.1f %5d %8.1f %8.2f %8.2f  %s" $name \
                $plain_setup $setup $setup_count $plain_hold $hold $hold_count $length $total $active $aggressors]
        }
        foreach line $link_lines {
            puts $table $line
            puts "$level link $line"
        }
        close $table
        step "links"
    }
    puts $writer quit
    close $writer

    # Summary
    set lines {}
    lappend lines [format "%s wire capacitance %.1f pF, of it coupling %.1f pF (%.1f%%), %d coupled pairs of nets" \
        $level [expr {$wires / 1000}] [expr {$coupling / 1000}] [expr {100 * $coupling / $wires}] $pairs]
    lappend lines [format "%s %-12s %10s %10s %10s %10s" $level check plain grounded bound windowed]
    foreach index {0 1 2 3} label {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} {
        lappend lines [format "%s %-12s %10.1f %10.1f %10.1f %10.1f" $level $label [lindex $plain $index] \
            [lindex $grounded $index] [lindex $bound $index] [lindex $windowed $index]]
    }
    foreach row $history {
        lassign $row iteration setup_wns setup_tns hold_wns hold_tns active
        lappend lines [format "%s iteration %d setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f, switching %s pairs %.1f pF at SS, %s pairs %.1f pF at FF" \
            $level $iteration $setup_wns $setup_tns $hold_wns $hold_tns \
            [lindex [dict get $active slow] 0] [expr {[lindex [dict get $active slow] 1] / 1000}] \
            [lindex [dict get $active fast] 0] [expr {[lindex [dict get $active fast] 1] / 1000}]]
    }
    set table [open $report_folder/victims_table.txt]
    foreach line [split [string trimright [read $table]] \n] {
        lappend lines "$level $line"
    }
    close $table
    lappend lines [format "%s run time %d s" $level [expr {[clock seconds] - $started}]]

    set summary [open $report_folder/summary.txt w]
    foreach line $lines {
        puts $line
        puts $summary $line
    }
    close $summary

    puts [format "crosstalk timing, %s: setup WNS %.1f ps at SS with windows, bound %.1f ps, plain %.1f ps, hold WNS %.1f ps at FF with windows, bound %.1f ps, plain %.1f ps, after round %d, report without a limit: REPORTED" \
        $level [lindex $windowed 0] [lindex $bound 0] [lindex $plain 0] [lindex $windowed 2] [lindex $bound 2] \
        [lindex $plain 2] [llength $history]]
    return 0
}

if {[catch {measure} status]} {
    puts [format $failed_result $status]
    exit 2
}
exit $status
