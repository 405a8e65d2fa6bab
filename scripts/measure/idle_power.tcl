# Standard-cell power at TT of full load, drained idle and a stalled fill, from RTL activity on the netlists and,
# where given, from the netlists' own recorded activity

set root [file normalize [file join [file dirname [info script]] ../..]]
set limit_percent 15.0
set failed_result "idle power: not measured (%s), limit ${limit_percent}%% of full load: FAIL"

# Bench windows and their names in the results
set windows {full full idle drained fill stalled}
set idle_windows {idle drained fill {stalled fill}}

source [file join [file dirname [info script]] common.tcl]

# Watts by group from report_power
proc power_groups {} {
    with_output_to_variable text { report_power -digits 6 }
    set groups {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                $line -> group internal switching leakage total]} {
            dict set groups $group $total
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
            error "report_power gave no figure for $group"
        }
    }
    return $groups
}

# Total and leakage watts of a list of cells
proc cells_power_leakage {cells} {
    if {[llength $cells] == 0} {
        return {0.0 0.0}
    }
    with_output_to_variable text { report_power -instances $cells -digits 9 }
    set sum 0.0
    set leakage_sum 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*[-+.0-9e]+\s+[-+.0-9e]+\s+([-+.0-9e]+)\s+([-+.0-9e]+)\s+\S+$} $line -> leakage total]} {
            set sum [expr {$sum + $total}]
            set leakage_sum [expr {$leakage_sum + $leakage}]
        }
    }
    return [list $sum $leakage_sum]
}

# Standard cells of each level by kind: registers, clock cells (gates and the tree's cells, which the clock stages
# name clkbuf*, clock_* and sram_clock_buffer*) and the rest
proc level_kinds {banks} {
    set bank_names [lmap bank $banks { get_full_name $bank }]
    set kinds [dict create]
    foreach level {banks top} {
        foreach kind {clock sequential combinational} {
            dict set kinds $level/$kind {}
        }
    }
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        if {$master eq "bank" || [string match fakeram* $master]} continue
        set name [get_full_name $cell]
        set level [expr {[lsearch -exact $bank_names [lindex [split $name /] 0]] >= 0 ? "banks" : "top"}]
        set leaf [lindex [split [string map {\\ ""} $name] /.] end]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            set kind sequential
        } elseif {[string match ICG* $master] || [regexp {^(clkbuf|clock_|sram_clock_buffer)} $leaf]} {
            set kind clock
        } else {
            set kind combinational
        }
        dict lappend kinds $level/$kind $cell
    }
    return $kinds
}

proc say_level_kinds {window method kinds} {
    foreach level {top banks} {
        set figures {}
        set leakage 0.0
        foreach kind {clock sequential combinational} {
            lassign [cells_power_leakage [dict get $kinds $level/$kind]] total kind_leakage
            lappend figures [expr {1e3 * $total}]
            set leakage [expr {$leakage + $kind_leakage}]
        }
        say [format "%-8s %-10s %-5s clock %.3f, sequential %.3f, combinational %.3f mW, leakage among them %.3f mW" \
            [dict get $::windows $window] $method $level {*}$figures [expr {1e3 * $leakage}]]
    }
}

# Total watts of a list of cells
proc cells_power {cells} {
    with_output_to_variable text { report_power -instances $cells -digits 9 }
    set sum 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*[-+.0-9e]+\s+[-+.0-9e]+\s+[-+.0-9e]+\s+([-+.0-9e]+)\s+\S+$} $line -> total]} {
            set sum [expr {$sum + $total}]
        }
    }
    return $sum
}

# First and last cycle of each window, from the lines "window NAME_start cycle N" of the bench log
proc window_cycles {log} {
    set channel [open $log]
    set cycles [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^window (\w+)_(start|end) cycle (\d+)$} $line -> window edge cycle]} {
            dict set cycles $window $edge $cycle
        }
    }
    close $channel
    foreach {window name} $::windows {
        if {![dict exists $cycles $window start] || ![dict exists $cycles $window end]} {
            error "$log gives no edges of the $window window"
        }
    }
    return $cycles
}

# Activity table of one window: RTL bit, transitions per ps, share of time at 1
proc read_activity {file} {
    set table [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line]} continue
        if {[llength $line] != 3} {
            close $channel
            error "cannot read '$line' in $file"
        }
        dict set table [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    if {[dict size $table] == 0} {
        error "$file is empty"
    }
    return $table
}

# RTL name of a netlist instance: flattened module names keep the RTL's dots, and a register carries the
# synthesis suffix after its bit.
proc rtl_name {cell} {
    set name [string map {\\ ""} [get_full_name $cell]]
    set register [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> name]
    return [list [string map {. /} $name] $register]
}

# Net that drives a clock gate's enable, traced back through buffers and inverters
proc enable_source {cell} {
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/ENA]]
    while {1} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} break
        set driver [get_cells -of_objects $drivers]
        if {![regexp {^(BUF|INV)} [get_property $driver ref_name]]} break
        set net [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
    }
    return [get_full_name $net]
}

# Activity of the registers, clock gates and SRAM outputs, from the RTL bits of the same names. The top's clock
# stage clones some gates, with the same clock and enable. A clone has no RTL name, so it takes the activity of
# the named gate whose enable comes from the same net.
proc annotate {table} {
    set counts [dict create registers 0 registers_named 0 gates 0 gates_named 0 pins {} ports {}]
    set gate_names {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set name [lindex [rtl_name $cell] 0]
        if {![dict exists $table $name/GCLK]} continue
        dict set gate_names [enable_source $cell] $name
    }
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            set kind registers
        } elseif {[string match ICG* $master]} {
            set kind gates
        } elseif {[string match fakeram* $master]} {
            set kind macro
        } else {
            continue
        }
        lassign [rtl_name $cell] name register
        if {$kind ne "macro"} {
            dict incr counts $kind
        }
        if {$kind eq "gates" && ![dict exists $table $name/GCLK]} {
            set enable [enable_source $cell]
            if {[dict exists $gate_names $enable]} {
                set name [dict get $gate_names $enable]
            }
        }
        set named 0
        foreach pin [get_pins -of_objects $cell] {
            set port [get_property $pin name]
            set direction [get_property $pin direction]
            if {$register} {
                if {$direction ne "output"} continue
                set key $name
            } elseif {$direction eq "output" || $port eq "ENA"} {
                set key $name/$port
            } else {
                continue
            }
            if {![dict exists $table $key]} continue
            lassign [dict get $table $key] density duty
            if {$register && $port eq "QN"} {
                set duty [expr {1.0 - $duty}]
            }
            set_power_activity -pins $pin -density $density -duty $duty
            dict lappend counts pins $pin
            set named 1
        }
        if {$named && $kind ne "macro"} {
            dict incr counts ${kind}_named
        }
    }

    # Data inputs of the top
    foreach port [all_inputs -no_clocks] {
        set key [string map {\\ ""} [get_full_name $port]]
        if {[dict exists $table $key]} {
            lassign [dict get $table $key] density duty
            set_power_activity -input_ports $port -density $density -duty $duty
            dict lappend counts ports $port
        }
    }
    return $counts
}

# Pins by source of their activity, from report_activity_annotation
proc annotation_counts {} {
    with_output_to_variable text { report_activity_annotation }
    set counts [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source pins]} {
            dict set counts $source $pins
        }
    }
    if {![dict exists $counts saif] || ![dict exists $counts unannotated]} {
        error "report_activity_annotation gave no count of SAIF and unannotated pins"
    }
    return $counts
}

# Result lines, printed and kept for the summary report
set summary_lines {}
proc say {line} {
    puts $line
    lappend ::summary_lines $line
}

# Standard-cell power of one window, with its report and its log line
proc window_power {window method banks report_folder note} {
    set groups [power_groups]
    set cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
    set bank_cells [get_cells -filter "ref_name !~ fakeram*" [lmap bank $banks { string cat [get_full_name $bank] /* }]]
    set in_banks [cells_power $bank_cells]
    report_power -digits 6 > $report_folder/$window.$method.txt
    report_power -highest_power_instances 100 -digits 6 >> $report_folder/$window.$method.txt
    say [format "%-8s %-10s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f; banks %.3f, top %.3f), SRAMs left out %.3f mW, %s" \
        [dict get $::windows $window] $method [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Sequential]}] \
        [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}] \
        [expr {1e3 * $in_banks}] [expr {1e3 * ($cells - $in_banks)}] [expr {1e3 * [dict get $groups Macro]}] $note]
    return $cells
}

proc measure {} {
    global root limit_percent windows idle_windows

    set top_netlist [input_file [setting IDLE_TOP_NETLIST]]
    set top_spef [input_file [setting IDLE_TOP_SPEF]]
    set bank_netlist [input_file [setting IDLE_BANK_NETLIST]]
    set bank_spef [input_file [setting IDLE_BANK_SPEF]]
    set sdc [input_file [setting IDLE_SDC]]
    set cycles [window_cycles [input_file [setting IDLE_WINDOWS]]]
    set tables [dict create]
    set recorded [dict create]
    set saif_folder [expr {[info exists ::env(IDLE_SAIF)] ? $::env(IDLE_SAIF) : ""}]
    foreach {window name} $windows {
        dict set tables $window [input_file [file join [setting IDLE_ACTIVITY] $window.activity]]
        if {$saif_folder ne ""} {
            dict set recorded $window [input_file [file join $saif_folder $window.saif]]
        }
    }
    set report_folder [setting IDLE_REPORTS]
    file mkdir $report_folder

    # Typical libraries
    source $root/flow/settings/common.tcl
    set_thread_count $threads
    foreach flavor $flavors {
        foreach file $liberty(typical,$flavor) {
            read_liberty [input_file $file]
        }
    }
    read_liberty [input_file $sram_liberty]

    # Design, parasitics and clocks
    read_verilog $top_netlist
    read_verilog $bank_netlist
    link_design gyrfalcon
    set banks [get_cells -filter "ref_name == bank" *]
    if {[llength $banks] == 0} {
        error "the top has no bank instance"
    }
    read_spef $top_spef
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $bank_spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # RTL activity on the registers, propagated by the power tool
    set kinds [level_kinds $banks]
    set methods propagated
    foreach {window name} $windows {
        set counts [annotate [read_activity [dict get $tables $window]]]
        set registers [dict get $counts registers]
        set share [expr {100.0 * [dict get $counts registers_named] / max($registers, 1)}]
        if {$registers == 0 || $share < 99.0} {
            error [format "the %s activity names %.1f%% of %d registers" $window $share $registers]
        }
        if {[dict get $counts gates_named] != [dict get $counts gates]} {
            error [format "the %s activity names %d of %d clock gates" $window [dict get $counts gates_named] \
                [dict get $counts gates]]
        }
        dict set power propagated $window [window_power $window propagated $banks $report_folder \
            [format "%.1f%% of %d registers and %d clock gates annotated" $share $registers [dict get $counts gates]]]
        say_level_kinds $window propagated $kinds
    }

    # Activity of every pin, recorded in the netlist simulation
    # The RTL figures are taken off first, since the SAIF file names only what the simulation saw.
    if {[dict size $recorded] != 0} {
        lappend methods recorded
        unset_power_activity -pins [dict get $counts pins]
        unset_power_activity -input_ports [dict get $counts ports]
        set scope [setting IDLE_SAIF_SCOPE]
        foreach {window name} $windows {
            read_saif -scope $scope [dict get $recorded $window]
            set pins [annotation_counts]
            set total [expr {[tcl::mathop::+ {*}[dict values $pins]]}]
            set unannotated [dict get $pins unannotated]
            if {$total == 0 || $unannotated > 0.01 * $total} {
                error "the $window SAIF file leaves $unannotated of $total pins without activity"
            }
            dict set power recorded $window [window_power $window recorded $banks $report_folder \
                [format "%d of %d pins annotated" [dict get $pins saif] $total]]
            say_level_kinds $window recorded $kinds
        }
    }

    # Windows side by side
    say [format "%-8s %-30s %14s %14s" window cycles propagated recorded]
    foreach {window name} $windows {
        set first [dict get $cycles $window start]
        set last [dict get $cycles $window end]
        set figures {}
        foreach method {propagated recorded} {
            lappend figures [expr {[dict exists $power $method $window] ? \
                [format "%.3f mW" [expr {1e3 * [dict get $power $method $window]}]] : "not run"}]
        }
        say [format "%-8s %-30s %14s %14s" $name "$first to $last ([expr {$last - $first}])" {*}$figures]
    }

    # Ratios
    # A short run cuts full load to its first cycles, so each line gives the length of the window it divides by.
    set status 0
    set full_cycles [expr {[dict get $cycles full end] - [dict get $cycles full start]}]
    foreach method $methods {
        set full [dict get $power $method full]
        if {$full <= 0} {
            error "$method full-load power is $full W"
        }
        foreach {window name} $idle_windows {
            set idle [dict get $power $method $window]
            set ratio [expr {100.0 * $idle / $full}]
            set verdict [expr {$ratio <= $limit_percent ? "PASS" : "FAIL"}]
            if {$verdict ne "PASS"} {
                set status 1
            }
            say [format "idle power, %s, %s: %.1f%% of full load over %d cycles (%.3f of %.3f mW, TT), limit %.0f%%: %s" \
                $name $method $ratio $full_cycles [expr {1e3 * $idle}] [expr {1e3 * $full}] $limit_percent $verdict]
        }
    }
    set summary [open $report_folder/summary.txt w]
    puts $summary [join $::summary_lines "\n"]
    close $summary
    return $status
}

if {[catch {measure} status]} {
    puts [format $failed_result $status]
    exit 2
}
exit $status
