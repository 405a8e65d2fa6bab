# Session set-up shared by every stage

set flow [file normalize [file dirname [info script]]]
set root [file dirname $flow]
set level $::env(FLOW_LEVEL)
set build [file normalize $::env(FLOW_BUILD)]
source $flow/settings/common.tcl
source $flow/settings/$level.tcl
set_thread_count $threads

proc run_hook {name} {
    if {[info commands ::hook_$name] ne ""} { ::hook_$name }
}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Libraries
# Setup is timed at the slow corner and hold at the fast one. A session that writes views loads one corner alone.
set corners [expr {[info exists views_corner] ? [list $views_corner] : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    foreach flavor $flavors {
        foreach file $liberty($corner,$flavor) {
            read_liberty -corner $corner $file
        }
    }
    if {$level eq "bank"} {
        read_liberty -corner $corner $sram_liberty
    } else {
        read_liberty -corner $corner $build/../bank/views/bank_[dict get $corner_tags $corner].lib
    }
}
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
if {$level eq "bank"} {
    read_lef $sram_lef
} else {
    read_lef $build/../bank/views/bank.lef
}

# Design
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_verilog $build/synth/synth.v
    link_design $top
}

# Constraints and wires
set scan_enable_free 1
read_sdc $sdc_func
if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $wire_values
set_dont_use $dont_use
set_opt_config -keep_sizing_vt 1
if {[info exists area_per_period]} {
    set_opt_config -area_per_period $area_per_period
}
run_hook session

# Timing repair
# Sizing keeps every cell LVT. Only if ends still miss the margin does a threshold swap follow: over the late
# paths after placement, and later on the cells of failing paths alone (a hook where the router offers that), so
# that SLVT stays under its share. Behind the clock tree, setup and hold are repaired in one call, so that hold
# buffers do not land on late paths unseen.
proc repair_paths {margin {swap broad}} {
    global hold_margin
    if {$swap eq "broad"} {
        repair_timing -setup -setup_margin $margin
    } else {
        repair_timing -setup_margin $margin -hold_margin $hold_margin
    }
    if {[worst_slack -max] < $margin} {
        set_opt_config -keep_sizing_vt 0
        if {$swap ne "broad" && [info commands ::hook_narrow_swap] ne ""} {
            hook_narrow_swap $margin
        } else {
            repair_timing -setup -setup_margin $margin -sequence vt_swap
        }
        set_opt_config -keep_sizing_vt 1
    }
}

# Stage report: timing at both corners, area, utilization, cells and flavors
proc stage_report {name} {
    global build sram_master
    file mkdir $build/$name
    set file $build/$name/report.txt
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        dict incr masters [$master getName]
    }
    set core [$block getCoreArea]
    set core_area [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu))}]
    set free_area [expr {$core_area - $macro_area}]

    set report [open $file w]
    puts $report "stage $name"
    puts $report [format "setup worst slack (slow) %.1f ps" [worst_slack -max -corner slow]]
    puts $report [format "setup total negative slack %.1f ps" [total_negative_slack -max]]
    puts $report [format "hold worst slack (fast) %.1f ps" [worst_slack -min -corner fast]]
    puts $report [format "hold total negative slack %.1f ps" [total_negative_slack -min]]
    puts $report "cells $cells (taps and fill left out), SLVT $slvt ([format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%)"
    puts $report [format "standard cell area %.1f um2, core %.1f um2, SRAM or block area %.1f um2" $cell_area $core_area $macro_area]
    puts $report [format "utilization %.1f%% of the core less blocks" [expr {100 * $cell_area / $free_area}]]
    close $report
    report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
    report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
    report_checks -corner slow -path_delay max -group_path_count 3 -sort_by_slack -digits 1 -fields {slew cap fanout} >> $file
    report_checks -corner fast -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $file
    report_cell_usage >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts [exec head -8 $file]
}
