# Slack of the paths that the bank's SRAMs launch and capture, and the SRAM derate that each could take

set root [file normalize [file join [file dirname [info script]] ../..]]
set failed_result "SRAM paths: not measured (%s): FAIL"

source [file join [file dirname [info script]] common.tcl]

# Worst path of a class at a corner: slack, the SRAM's own delay or check on it, start and end, and the report.
# A launched path carries the SRAM's clock-to-output arc, a captured one its setup or hold time.
proc worst_path {class check corner} {
    global sram_clocks sram_inputs sram_master
    set delay [dict get {setup max hold min} $check]
    if {$class eq "launched"} {
        set through [list -from $sram_clocks]
    } else {
        set through [list -to $sram_inputs]
    }
    with_output_to_variable text [list report_checks {*}$through -path_delay $delay -scene $corner -digits 2]

    set output_line [format {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+\S+/(\S+) \(%s\)$} $sram_master]
    set check_line [format {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library %s time$} $check]
    set start ""
    set end ""
    set arc ""
    set slack ""
    foreach line [split $text "\n"] {
        regexp {^Startpoint: (\S+)} $line -> start
        regexp {^Endpoint: (\S+)} $line -> end
        if {$class eq "launched" && $arc eq "" && [regexp $output_line $line -> value pin] && $pin ne "clk"} {
            set arc $value
        }
        if {$class eq "captured" && [regexp $check_line $line -> value]} {
            set arc [expr {abs($value)}]
        }
        regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack
    }
    if {$start eq "" || $end eq "" || $slack eq ""} {
        error "no SRAM-$class $check path at $corner"
    }
    if {$arc eq ""} {
        error "no SRAM arc read on the SRAM-$class $check path at $corner"
    }
    return [list $slack $arc $start $end $text]
}

# Derate on the SRAM's arc of a class: its clock-to-output delay or its setup or hold time, early for hold
proc sram_derate {class check factor} {
    global sram_master
    set side [expr {$check eq "hold" ? "-early" : "-late"}]
    set kind [expr {$class eq "launched" ? "-cell_delay" : "-cell_check"}]
    set_timing_derate $side $kind $factor [get_lib_cells */$sram_master]
}

proc measure {} {
    global root sram_clocks sram_inputs sram_master

    set netlist [input_file [setting SRAM_NETLIST]]
    set spef [input_file [setting SRAM_SPEF]]
    set sdc [input_file [setting SRAM_SDC]]
    set report_folder [setting SRAM_REPORTS]
    file mkdir $report_folder

    # Libraries
    source $root/flow/settings/common.tcl
    set_thread_count $threads
    set views [corner_views]
    read_views $views

    # Design, scenes, parasitics and constraints
    # The SDC picks the register that port delays count from on the parasitics read before it.
    read_verilog $netlist
    link_design bank
    set_mode func
    define_scene slow -mode func -liberty [dict get $views slow]
    define_scene fast -mode func -liberty [dict get $views fast]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # SRAM pins
    set srams [get_cells -filter "ref_name == $sram_master" *]
    if {[llength $srams] == 0} {
        error "the bank has no $sram_master instance"
    }
    set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
    set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name != clk"]
    if {[llength $sram_clocks] != [llength $srams] || [llength $sram_inputs] == 0} {
        error "cannot find the SRAMs' clock and input pins"
    }

    # Slack as constrained
    set cases {}
    foreach class {launched captured} {
        foreach {check corner} {setup slow setup fast hold slow hold fast} {
            lappend cases [list $class $check $corner]
        }
    }
    set report [open $report_folder/paths.txt w]
    set timed {}
    foreach case $cases {
        set path [worst_path {*}$case]
        dict set timed $case $path
        puts $report [lindex $path 4]
    }
    close $report

    # Slack without an SRAM derate
    # Each path holds one SRAM arc, so its slack moves by the arc times any change of the derate. Slack over
    # the arc, both without a derate, is how far the derate can move from 1 before the slack reaches zero.
    foreach side {-early -late} {
        foreach kind {-cell_delay -cell_check} {
            set_timing_derate $side $kind 1.0 [get_lib_cells */$sram_master]
        }
    }
    set limit {}
    set plain {}
    foreach case $cases {
        lassign [worst_path {*}$case] slack arc
        if {$arc <= 0} {
            error "the SRAM arc on the SRAM-[join $case { }] path is $arc ps"
        }
        dict set limit $case [expr {$slack / $arc}]
        dict set plain $case $arc
    }

    # Slack at that derate, timed again since another path of the class can take over. An early factor stops at
    # 0, where the path meets hold even without the SRAM's delay.
    set factors {}
    set at_limit {}
    foreach case $cases {
        lassign $case class check corner
        set share [dict get $limit $case]
        set factor [expr {$class eq "launched" && $check eq "hold" ? max(1 - $share, 0.0) : 1 + $share}]
        dict set factors $case $factor
        sram_derate $class $check $factor
        dict set at_limit $case [lindex [worst_path {*}$case] 0]
        sram_derate $class $check 1.0
    }

    # Summary
    set tags {slow SS fast FF}
    set lines {}
    lappend lines [format "%-8s %-5s %-6s %10s %7s %9s %7s %10s  %s" class check corner "SRAM arc" derate slack \
        limit "at limit" "startpoint -> endpoint"]
    foreach case $cases {
        lassign $case class check corner
        lassign [dict get $timed $case] slack arc start end
        lappend lines [format "%-8s %-5s %-6s %7.1f ps %7.2f %6.1f ps %7.2f %7.1f ps  %s -> %s" $class $check \
            [dict get $tags $corner] $arc [expr {$arc / [dict get $plain $case]}] $slack [dict get $factors $case] \
            [dict get $at_limit $case] $start $end]
    }
    set summary [open $report_folder/summary.txt w]
    foreach line $lines {
        puts "sram $line"
        puts $summary $line
    }
    close $summary

    set worst {}
    foreach class {launched captured} {
        set least 1e30
        foreach case $cases {
            if {[lindex $case 0] eq $class} {
                set least [expr {min($least, 100 * [dict get $limit $case])}]
            }
        }
        lappend worst $least
    }
    puts [format "SRAM paths: zero slack at an SRAM derate of %.1f%% on launched paths and %.1f%% on captured paths, estimates on the typical view, guard without a limit: REPORTED" \
        {*}$worst]
    return 0
}

if {[catch {measure} status]} {
    puts [format $failed_result $status]
    exit 2
}
exit $status
