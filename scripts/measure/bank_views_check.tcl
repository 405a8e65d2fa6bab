# Slack at the bank pins through the bank's timing views against flat timing of both levels, at SS and FF

set root [file normalize [file join [file dirname [info script]] ../..]]
set failed_result "bank views check: not measured (%s): FAIL"

source [file join [file dirname [info script]] common.tcl]

set checks {slow max "setup (SS)" slow min "hold (SS)" fast max "setup (FF)" fast min "hold (FF)"}

# Class of a bank pin, first match
proc pin_class {port} {
    foreach {class pattern} {stop *_stop xbi xbi_* xbo xbo_* fill fill_*} {
        if {[string match $pattern $port]} {
            return $class
        }
    }
    return other
}

# Worst slack of the paths across a hierarchical bank pin. These paths are those through the leaf loads on its
# far side, inside the bank for an input and outside for an output, because the net crosses the bank's edge
# once. The bank pin itself has no timing node, and its driver can also feed loads on its own side.
proc flat_slack {pin bank delay} {
    set inside [expr {[get_property $pin direction] eq "input"}]
    set slack Inf
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_leaf] || ![$other is_load]} continue
        if {[string match $bank/* [get_full_name $other]] != $inside} continue
        set slack [expr {min($slack, [get_property $other slack_$delay])}]
    }
    $iterator finish
    return $slack
}

# One corner of one side in a session of its own. A pin's slack is that of all scenes together, so each
# session defines the one scene.
proc time_side {side scene} {
    global root

    set top_netlist [input_file [setting BANK_VIEWS_TOP_NETLIST]]
    set top_spef [input_file [setting BANK_VIEWS_TOP_SPEF]]
    set sdc [input_file [setting BANK_VIEWS_SDC]]
    set patterns [setting BANK_VIEWS_PINS]
    set folder [setting BANK_VIEWS_REPORTS]
    set bank_spef {}
    if {$side eq "views"} {
        set bank_view [input_file [setting [dict get {slow BANK_VIEWS_SS fast BANK_VIEWS_FF} $scene]]]
    } else {
        set bank_netlist [input_file [setting BANK_VIEWS_BANK_NETLIST]]
        set bank_spef [input_file [setting BANK_VIEWS_BANK_SPEF]]
    }
    file mkdir $folder

    # Libraries of the corner
    # The settings use a variable named corner, so the corner goes by its scene's name here.
    source $root/flow/settings/common.tcl
    set_thread_count $threads
    set files [dict get [corner_views] $scene]
    if {$side eq "views"} {
        lappend files $bank_view
    }
    set views [dict create $scene $files]
    read_views $views

    # Netlists
    if {$side eq "flat"} {
        read_verilog $bank_netlist
    }
    read_verilog $top_netlist
    link_design gyrfalcon
    set banks [get_cells -filter "ref_name == bank" *]
    if {![llength $banks]} {
        error "the top has no bank instance"
    }

    # Scene, parasitics and constraints
    read_functional_mode $views $top_spef $bank_spef [expr {$side eq "flat" ? $banks : {}}] $sdc

    # Slack at every pin that a pattern names
    set channel [open $folder/${side}_$scene.txt w]
    set missing {}
    set count 0
    foreach bank $banks {
        set bank_name [get_full_name $bank]
        set seen {}
        foreach pattern $patterns {
            set pins [get_pins -quiet $bank_name/$pattern]
            if {![llength $pins]} {
                error "no pin of $bank_name matches $pattern"
            }
            foreach pin $pins {
                set name [get_full_name $pin]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                incr count
                foreach delay {max min} {
                    if {$side eq "views"} {
                        set slack [expr {min(Inf, [get_property $pin slack_$delay])}]
                    } else {
                        set slack [flat_slack $pin $bank_name $delay]
                    }
                    if {$slack > 1e20} {
                        lappend missing "$name $delay"
                        continue
                    }
                    puts $channel [list $name $delay [format %.2f $slack]]
                }
            }
        }
    }
    close $channel
    if {[llength $missing]} {
        error "no path at $scene $side for [llength $missing] checks: [join [lrange $missing 0 4] {, }]"
    }
    puts "$side $scene: $count pins of [llength $banks] banks"
    return 0
}

proc read_figures {file} {
    set figures {}
    set channel [open [input_file $file]]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[catch {lassign $line pin delay slack}] || [llength $line] != 3 || $delay ni {max min}
            || ![string is double -strict $slack]} {
            close $channel
            error "cannot read line $number of $file"
        }
        dict set figures [list $pin $delay] $slack
    }
    close $channel
    if {![dict size $figures]} {
        error "$file holds no figure"
    }
    return $figures
}

# Views against flat, from the four sessions' figures
proc compare {} {
    global checks
    set folder [setting BANK_VIEWS_REPORTS]
    foreach side {views flat} {
        foreach corner {slow fast} {
            set figures($side,$corner) [read_figures $folder/${side}_$corner.txt]
        }
    }
    set pins [lsort -dictionary -unique [lmap key [dict keys $figures(views,slow)] { lindex $key 0 }]]
    foreach side {views flat} {
        foreach corner {slow fast} {
            if {[dict size $figures($side,$corner)] != 2 * [llength $pins]} {
                error "$side at $corner holds [dict size $figures($side,$corner)] figures, not [expr {2 * [llength $pins]}]"
            }
        }
    }

    # Table of every pin
    # The difference is the views' slack less the flat one, so a positive figure is optimistic.
    set report [open $folder/bank_views.txt w]
    puts $report "# Slack at the bank pins through the bank's timing views against flat timing of both levels, in ps"
    puts $report "# Functional mode, top SPEF with the views or with each bank's netlist and SPEF. The difference is the"
    puts $report "# views' slack less the flat one: positive where the views are optimistic, negative where pessimistic."
    puts $report [format "%-24s %-6s %-11s %9s %9s %10s" pin class check views flat difference]
    set summary {}
    set by_bank {}
    set banks {}
    foreach pin $pins {
        lassign [split $pin /] bank port
        dict set banks $bank 1
        set class [pin_class [regsub {\[.*} $port {}]]
        foreach {corner delay name} $checks {
            set key [list $pin $delay]
            foreach side {views flat} {
                if {![dict exists $figures($side,$corner) $key]} {
                    error "$side at $corner has no $delay figure of $pin"
                }
            }
            set views [dict get $figures(views,$corner) $key]
            set flat [dict get $figures(flat,$corner) $key]
            set difference [expr {$views - $flat}]
            puts $report [format "%-24s %-6s %-11s %9.2f %9.2f %+10.2f" $pin $class $name $views $flat $difference]

            set group [list $class $name]
            if {![dict exists $summary $group]} {
                dict set summary $group [list 0 0.0 $difference $difference $difference $pin]
            }
            lassign [dict get $summary $group] count total least most largest largest_pin
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_pin $pin
            }
            dict set summary $group [list [incr count] [expr {$total + $difference}] [expr {min($least, $difference)}] \
                [expr {max($most, $difference)}] $largest $largest_pin]
            set cell [list $bank $class $name]
            if {![dict exists $by_bank $cell] || abs($difference) > abs([dict get $by_bank $cell])} {
                dict set by_bank $cell $difference
            }
        }
    }

    # Largest difference by bank and class
    puts $report ""
    puts $report "# Largest difference by bank and class"
    puts $report [format "%-8s %-6s %11s %11s %11s %11s" bank class {*}[lmap {corner delay name} $checks { set name }]]
    set classes {}
    foreach class {xbi xbo fill stop other} {
        if {[dict exists $summary [list $class "setup (SS)"]]} {
            lappend classes $class
        }
    }
    foreach bank [lsort -dictionary [dict keys $banks]] {
        foreach class $classes {
            if {![dict exists $by_bank [list $bank $class "setup (SS)"]]} continue
            set row [lmap {corner delay name} $checks { format %+.2f [dict get $by_bank [list $bank $class $name]] }]
            puts $report [format "%-8s %-6s %11s %11s %11s %11s" $bank $class {*}$row]
        }
    }

    # Range by class and the result
    puts $report ""
    set lines {}
    set range {}
    foreach class $classes {
        foreach {corner delay name} $checks {
            lassign [dict get $summary [list $class $name]] count total least most largest largest_pin
            lappend lines [format "%-5s %-10s views less flat %+7.2f to %+7.2f ps, mean %+7.2f ps, %4d pins, largest at %s" \
                $class $name $least $most [expr {$total / $count}] $count $largest_pin]
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            if {![dict exists $range $check]} {
                dict set range $check [list $least $most]
            }
            lassign [dict get $range $check] low high
            dict set range $check [list [expr {min($low, $least)}] [expr {max($high, $most)}]]
        }
    }
    lassign [dict get $range setup] setup_low setup_high
    lassign [dict get $range hold] hold_low hold_high
    lappend lines [format "bank views check: views less flat slack %+.1f to %+.1f ps on setup and %+.1f to %+.1f ps on hold, positive where the views are optimistic, %d pins of %d banks at SS and FF: REPORTED" \
        $setup_low $setup_high $hold_low $hold_high [llength $pins] [dict size $banks]]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
    return 0
}

proc measure {} {
    set side [setting BANK_VIEWS_SIDE]
    if {$side eq "compare"} {
        return [compare]
    }
    if {$side ni {views flat}} {
        error "BANK_VIEWS_SIDE is views, flat or compare"
    }
    set corner [setting BANK_VIEWS_CORNER]
    if {$corner ni {slow fast}} {
        error "BANK_VIEWS_CORNER is slow or fast"
    }
    return [time_side $side $corner]
}

if {[catch {measure} status]} {
    puts [format $failed_result $status]
    exit 2
}
exit $status
