# Flat timing of the top with each bank's final netlist and parasitics: setup and hold at SS and FF in every mode

set root [file normalize [file join [file dirname [info script]] ../..]]
set failed_result "flat timing: not measured (%s), limit 0 ps of negative slack: FAIL"

source [file join [file dirname [info script]] common.tcl]

proc measure {} {
    global root

    set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
    set top_spef [input_file [setting FLAT_TOP_SPEF]]
    set bank_netlist [input_file [setting FLAT_BANK_NETLIST]]
    set bank_spef [input_file [setting FLAT_BANK_SPEF]]
    set mode_files [setting FLAT_SDC]
    set report_folder [setting FLAT_REPORTS]
    set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
    file mkdir $report_folder

    # Libraries
    # Slow and fast views of every flavor and the SRAM's one view are read side by side, and each scene takes
    # its own.
    source $root/flow/settings/common.tcl
    set_thread_count $threads
    set views [corner_views]
    read_views $views

    # Netlists
    read_verilog $top_netlist
    read_verilog $bank_netlist
    link_design gyrfalcon
    set banks [get_cells -filter "ref_name == bank" *]
    if {[llength $banks] == 0} {
        error "the top has no bank instance"
    }

    # Modes and scenes
    foreach {mode file} $mode_files {
        input_file $file
        set_mode $mode
    }
    foreach {mode file} $mode_files {
        define_scene ${mode}_slow -mode $mode -liberty [dict get $views slow]
        define_scene ${mode}_fast -mode $mode -liberty [dict get $views fast]
    }

    # Parasitics
    # The kit has one set of extraction rules, so each level's one SPEF serves both corners.
    read_spef $top_spef
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $bank_spef
    }

    # Constraints
    # The SDC times ports against the mean arrival of the built tree, at the top's own registers: it is read once
    # to propagate the clocks, and again once the top's reference is known. The SRAM has a typical view only, so
    # it gets twice the cells' derate, as in the bank's own constraints.
    set ::clock_tree_built 1
    unset -nocomplain ::clock_reference_pin
    foreach pass {clocks reference} {
        foreach {mode file} $mode_files {
            set_mode $mode
            read_sdc $file
            set_propagated_clock [all_clocks]
            set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
            set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
        }
        if {$pass eq "clocks"} {
            set first [lindex $mode_files 0]
            set reference [top_reference_pin [list ${first}_slow ${first}_fast] $banks]
            set ::clock_reference_pin [lindex $reference 0]
        }
    }

    # Boundary pins of the banks
    set bank_inputs {}
    set bank_outputs {}
    foreach bank $banks {
        set name [get_full_name $bank]
        foreach pin [get_pins $name/*] {
            if {[get_property $pin direction] eq "input"} {
                lappend bank_inputs $pin
            } else {
                lappend bank_outputs $pin
            }
        }
    }

    # Slack by scene
    set summary [open $report_folder/summary.txt w]
    set worst {}
    set lines {}
    lappend lines "top reference $::clock_reference_pin"
    foreach entry [lrange $reference 1 end] {
        lassign $entry scene arrival mean
        lappend lines [format "top reference at %s: %.1f ps, mean over the top's registers %.1f ps" \
            [string map {_slow " SS" _fast " FF"} $scene] $arrival $mean]
    }
    foreach {mode file} $mode_files {
        foreach {corner tag} {slow SS fast FF} {
            set scene ${mode}_$corner
            set setup [worst_slack -max -scene $scene]
            set setup_total [total_negative_slack -max -scene $scene]
            set hold [worst_slack -min -scene $scene]
            set hold_total [total_negative_slack -min -scene $scene]
            foreach {check slack} [list setup $setup hold $hold] {
                if {![dict exists $worst $check $tag] || $slack < [dict get $worst $check $tag]} {
                    dict set worst $check $tag $slack
                }
            }

            set boundary {}
            foreach {direction pins} [list into $bank_inputs out_of $bank_outputs] {
                foreach delay {max min} {
                    set ends [find_timing_paths -through $pins -path_delay $delay -scene $scene -group_path_count 1]
                    set slack none
                    if {[llength $ends]} {
                        set slack [format %.1f [get_property [lindex $ends 0] slack]]
                    }
                    dict set boundary $direction $delay $slack
                }
            }

            lappend lines [format "%-6s %s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" \
                $mode $tag $setup $setup_total $hold $hold_total]
            lappend lines [format "%-6s %s across the bank edge: into the banks setup %s ps hold %s ps, out of the banks setup %s ps hold %s ps" \
                $mode $tag [dict get $boundary into max] [dict get $boundary into min] \
                [dict get $boundary out_of max] [dict get $boundary out_of min]]

            # Worst paths of each check, overall and across the bank edge in each direction
            set report $report_folder/${mode}_$tag.txt
            close [open $report w]
            foreach delay {max min} {
                report_checks -path_delay $delay -scene $scene -group_path_count $path_count -digits 1 >> $report
                foreach pins [list $bank_inputs $bank_outputs] {
                    report_checks -through $pins -path_delay $delay -scene $scene -group_path_count $path_count \
                        -digits 1 >> $report
                }
            }
        }
    }

    # Hold buffers that the top's repair added
    set hold_buffers [llength [get_cells -quiet hold*]]
    lappend lines "top hold buffers $hold_buffers"

    set verdict PASS
    dict for {check corners} $worst {
        dict for {tag slack} $corners {
            if {$slack < 0} { set verdict FAIL }
        }
    }
    set result [format "flat timing: setup WNS %.1f ps at SS and %.1f ps at FF, hold WNS %.1f ps at SS and %.1f ps at FF over %d banks, limit 0 ps: %s" \
        [dict get $worst setup SS] [dict get $worst setup FF] [dict get $worst hold SS] [dict get $worst hold FF] \
        [llength $banks] $verdict]
    foreach line [concat $lines [list $result]] {
        puts $line
        puts $summary $line
    }
    close $summary
    return [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {measure} status]} {
    puts [format $failed_result $status]
    exit 2
}
exit $status
