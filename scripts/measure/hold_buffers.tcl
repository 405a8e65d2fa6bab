# Hold buffers of the top by the class of path they serve, and the modes and corners that need each

set root [file normalize [file join [file dirname [info script]] ../..]]
set failed_result "hold buffers: not measured (%s): FAIL"

source [file join [file dirname [info script]] common.tcl]

# Class of a hold path from its start and end pins
# Scan shift comes first, since chains also run through the ports and the banks.
proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_cell [expr {[get_property $start is_port] ? "" : [$start instance]}]
    set end_cell [expr {[get_property $end is_port] ? "" : [$end instance]}]
    if {[regexp {^scan_(in|out)\[} $start_name] || [regexp {^scan_(in|out)\[} $end_name]} {
        return scan
    }
    if {$end_cell ne "" && [regexp {/(SI|scan_in\[\d+\])$} $end_name]} {
        return scan
    }
    if {$end_cell ne "" && [get_property $end_cell ref_name] eq "bank"} {
        return into_banks
    }
    if {$start_cell ne "" && [get_property $start_cell ref_name] eq "bank"} {
        return out_of_banks
    }
    if {$start_cell eq "" || $end_cell eq ""} {
        return ports
    }
    if {[get_property $start_cell is_sequential] && [get_property $end_cell is_sequential]} {
        return spine
    }
    error "no class for a path from $start_name to $end_name"
}

# Worst hold path through a buffer in one scene: slack, the buffer's own delay on it, start and end pins
proc worst_through {buffer scene} {
    set name [get_full_name $buffer]
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -scene $scene -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set input ""
    set output ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} { set input [get_property $point arrival] }
        if {$pin eq "$name/Y"} { set output [get_property $point arrival] }
    }
    if {$input eq "" || $output eq ""} {
        error "the worst path through $name at $scene does not pass its pins A and Y"
    }
    list [get_property $path slack] [expr {$output - $input}] [get_property $path startpoint] \
        [get_property $path endpoint]
}

proc measure {} {
    global root

    set netlist [input_file [setting HOLD_NETLIST]]
    set spef [input_file [setting HOLD_SPEF]]
    set bank_views [setting HOLD_BANK_VIEWS]
    set mode_files [setting HOLD_SDC]
    set pattern [setting HOLD_PATTERN]
    set report_folder [setting HOLD_REPORTS]
    file mkdir $report_folder

    # Libraries
    # The top's own analysis: the cells' slow and fast views and the bank's timing views at the same corners.
    source $root/flow/settings/common.tcl
    set_thread_count $threads
    set views {}
    foreach corner {slow fast} view $bank_views {
        set files {}
        foreach flavor $flavors {
            lappend files {*}$liberty($corner,$flavor)
        }
        lappend files [input_file $view]
        dict set views $corner $files
    }
    read_views $views

    # Netlist, scenes and parasitics
    read_verilog $netlist
    link_design gyrfalcon
    foreach {mode file} $mode_files {
        input_file $file
        set_mode $mode
    }
    set scenes {}
    foreach {mode file} $mode_files {
        foreach {corner tag} {slow SS fast FF} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $views $corner]
            lappend scenes ${mode}_$corner "$mode $tag"
        }
    }
    read_spef $spef

    # Constraints as the layout flow's repair and the sign-off read them, hooks included
    set ::clock_tree_built 1
    unset -nocomplain ::clock_reference_pin
    foreach {mode file} $mode_files {
        set_mode $mode
        read_sdc $file
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(HOLD_HOOKS)] && $::env(HOLD_HOOKS) ne ""} {
        source [input_file $::env(HOLD_HOOKS)]
        if {[info commands ::hook_session] ne ""} { ::hook_session }
    }

    # Hold buffers by name, each a buffer with one input A and one output Y
    set buffers [get_cells -quiet $pattern]
    if {![llength $buffers]} {
        error "no cell matches $pattern"
    }
    foreach buffer $buffers {
        if {![get_property [get_lib_cells -of_objects $buffer] is_buffer]} {
            error "[get_full_name $buffer] is a [get_property $buffer ref_name], not a buffer"
        }
    }

    # Each buffer in each scene: its worst hold path and whether that path keeps positive slack without it
    set table [open $report_folder/buffers.txt w]
    puts $table "# buffer cell class needed_in slack_and_delay_by_scene(ps) start end"
    set classes {scan into_banks out_of_banks ports spine}
    set labels {}
    set counts {}
    set unclassified {}
    set records {}
    foreach buffer $buffers {
        set name [get_full_name $buffer]
        set worst ""
        set needed {}
        set figures {}
        foreach {scene label} $scenes {
            set through [worst_through $buffer $scene]
            if {![llength $through]} {
                lappend figures "$scene:none"
                continue
            }
            lassign $through slack delay start end
            lappend figures [format "%s:%.1f/%.1f" $scene $slack $delay]
            set spare [expr {$slack - $delay}]
            if {$spare < 0} {
                lappend needed [string map {" " _} $label]
            }
            if {$worst eq "" || $spare < [lindex $worst 0]} {
                set worst [list $spare $start $end]
            }
            dict set records $name $scene [list $slack $delay]
        }
        if {$worst eq ""} {
            lappend unclassified "$name on no timed hold path"
            continue
        }
        lassign $worst spare start end
        if {[catch {path_class $start $end} class]} {
            lappend unclassified "$name: $class"
            continue
        }
        set need [expr {[llength $needed] ? [join $needed +] : "none"}]
        dict set labels $need 1
        dict incr counts "$class $need"
        dict incr counts "$class all"
        dict set records $name class $class
        puts $table [format "%s %s %s %s %s %s %s" $name [get_property $buffer ref_name] $class $need \
            [join $figures ,] [get_full_name $start] [get_full_name $end]]
    }
    close $table

    # Series runs: a buffer whose input net is driven by another hold buffer that drives nothing else continues
    # that buffer's run. Every path through a run passes all its buffers, so the run shares one slack in each
    # scene, and its smallest delays that fit in that slack in every scene could go together.
    set next {}
    set has_previous {}
    foreach buffer $buffers {
        set name [get_full_name $buffer]
        set net [get_nets -of_objects [get_pins $name/Y]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set cell [get_full_name [$load instance]]
        if {[dict exists $records $cell] && [get_full_name $load] eq "$cell/A"} {
            dict set next $name $cell
            dict set has_previous $cell 1
        }
    }
    set joint {}
    set run_count 0
    dict for {name record} $records {
        if {[dict exists $has_previous $name] || ![dict exists $record class]} continue
        set run [list $name]
        while {[dict exists $next [lindex $run end]]} {
            lappend run [dict get $next [lindex $run end]]
        }
        incr run_count
        set last [lindex $run end]
        set removable [llength $run]
        foreach {scene label} $scenes {
            if {![dict exists $records $last $scene]} continue
            set slack [lindex [dict get $records $last $scene] 0]
            set delays [lsort -real [lmap cell $run {
                expr {[dict exists $records $cell $scene] ? [lindex [dict get $records $cell $scene] 1] : 0.0}
            }]]
            set fit 0
            set total 0.0
            foreach delay $delays {
                set total [expr {$total + $delay}]
                if {$total >= $slack} break
                incr fit
            }
            set removable [expr {min($removable, $fit)}]
        }
        dict incr joint [dict get $records $last class] $removable
    }

    # Summary
    set labels [lsort [dict keys $labels]]
    set lines {}
    lappend lines [format "hold buffers: %d cells match %s, %d series runs" [llength $buffers] $pattern $run_count]
    lappend lines [format "%-14s %6s %s %s" class all [join [lmap label $labels { format %14s $label }]] \
        "    removable together"]
    foreach class $classes {
        set row [format "%-14s %6d" $class [expr {[dict exists $counts "$class all"] ? [dict get $counts "$class all"] : 0}]]
        foreach label $labels {
            set count [expr {[dict exists $counts "$class $label"] ? [dict get $counts "$class $label"] : 0}]
            append row [format " %14d" $count]
        }
        append row [format " %21d" [expr {[dict exists $joint $class] ? [dict get $joint $class] : 0}]]
        lappend lines $row
    }
    foreach {scene label} $scenes {
        lappend lines [format "worst hold slack %s %.1f ps" $label [worst_slack -min -scene $scene]]
    }
    foreach line [lrange $unclassified 0 19] {
        lappend lines "unclassified $line"
    }
    if {[llength $unclassified]} {
        set verdict FAIL
        set result [format "hold buffers: %d of %d not classified: FAIL" [llength $unclassified] [llength $buffers]]
    } else {
        set verdict REPORTED
        set result [format "hold buffers: %d classified, %d needed alone in no scene: REPORTED" [llength $buffers] \
            [tcl::mathop::+ 0 {*}[lmap class $classes { expr {[dict exists $counts "$class none"] ? [dict get $counts "$class none"] : 0} }]]]
    }
    set summary [open $report_folder/summary.txt w]
    foreach line [concat $lines [list $result]] {
        puts $line
        puts $summary $line
    }
    close $summary
    return [expr {$verdict eq "REPORTED" ? 0 : 1}]
}

if {[catch {measure} status]} {
    puts [format $failed_result $status]
    exit 2
}
exit $status
