# Port budgets of a level: the input and output delays that the constraints of each mode set on its ports

set input_db $::env(FLOW_BUILD)/finish/final.odb
set clock_tree_built 1
set views_corner slow
source [file join [file dirname [info script]] load.tcl]
read_spef $build/finish/final.spef

# Delays as the constraints set them
# Every set_input_delay and set_output_delay is recorded with its own words while the file is read, so the table
# shows the figures of the file, not a timer's reading of them. A later command on a port replaces an earlier one
# unless it adds to it, as in the timer.
proc record_delay {command operation} {
    global mode budgets
    set words [lrange $command 1 end]
    set objects [lindex $words end]
    set delay [lindex $words end-1]
    set clock -
    set reference -
    set sides {max min}
    set add 0
    set options [lrange $words 0 end-2]
    for {set index 0} {$index < [llength $options]} {incr index} {
        switch -- [lindex $options $index] {
            -clock { set clock [lindex $options [incr index]] }
            -reference_pin { set reference [get_full_name [lindex $options [incr index]]] }
            -max { set sides max }
            -min { set sides min }
            -add_delay { set add 1 }
            -clock_fall { append clock " (fall)" }
            -rise - -fall - -network_latency_included - -source_latency_included {
                error "[lindex $command 0]: [lindex $options $index] is not tabulated"
            }
        }
    }
    foreach object $objects {
        set port [get_full_name $object]
        foreach side $sides {
            set key [list $mode $port $side]
            set entry [list $clock $reference $delay]
            if {$add && [dict exists $budgets $key]} {
                dict lappend budgets $key $entry
            } else {
                dict set budgets $key [list $entry]
            }
        }
    }
}

# Case analysis on ports
proc record_case {command operation} {
    global mode cases
    foreach object [lindex $command end] {
        dict set cases [list $mode [get_full_name $object]] [lindex $command end-1]
    }
}

# The flow's own settings are taken off, so that the table holds the constraints as sign-off reads them: scan_en
# under case analysis and no extra hold on the top's inputs.
set scan_enable_free 0
unset -nocomplain input_hold_margin

set budgets {}
set cases {}
set modes [list func $sdc_func shift [file join $root constraints ${top}_shift.sdc]]
trace add execution set_input_delay enter record_delay
trace add execution set_output_delay enter record_delay
trace add execution set_case_analysis enter record_case
foreach {mode file} $modes {
    set_mode $mode
    read_sdc $file
}
trace remove execution set_input_delay enter record_delay
trace remove execution set_output_delay enter record_delay
trace remove execution set_case_analysis enter record_case

# Table
# Bits of a bus with the same budget share one line.
proc port_base {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name {}]
}

proc bit_ranges {bits} {
    set bits [lsort -integer -unique $bits]
    set ranges {}
    set first [lindex $bits 0]
    set last $first
    foreach bit [lrange $bits 1 end] {
        if {$bit == $last + 1} {
            set last $bit
            continue
        }
        lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
        set first $bit
        set last $bit
    }
    lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
    return [join [lreverse $ranges] ,]
}

set rows {}
set references {}
foreach {mode file} $modes {
    set groups {}
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set direction [get_property [get_ports $port] direction]
        if {$direction ni {input output inout}} continue
        set budget {}
        foreach side {max min} {
            set key [list $mode $port $side]
            lappend budget [expr {[dict exists $budgets $key] ? [dict get $budgets $key] : {}}]
        }
        set key [list $mode $port]
        lappend budget [expr {[dict exists $cases $key] ? [dict get $cases $key] : "-"}]
        lassign [port_base $port] base bit
        dict lappend groups [list $base $direction $budget] $bit
    }
    dict for {group bits} $groups {
        lassign $group base direction budget
        lassign $budget max_entries min_entries case
        set name [expr {[lindex $bits 0] eq "" ? $base : "$base\[[bit_ranges $bits]\]"}]
        set entries [concat $max_entries $min_entries]
        set clocks [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
        set marks {}
        foreach pin [lsort -unique [lmap entry $entries { lindex $entry 1 }]] {
            if {$pin eq "-"} {
                lappend marks edge
                continue
            }
            if {![dict exists $references $pin]} {
                dict set references $pin "r[expr {[dict size $references] + 1}]"
            }
            lappend marks [dict get $references $pin]
        }
        set max [join [lmap entry $max_entries { lindex $entry 2 }] /]
        set min [join [lmap entry $min_entries { lindex $entry 2 }] /]
        lappend rows [list $name $direction $mode [expr {[llength $clocks] ? [join $clocks /] : "-"}] \
            [expr {$max eq "" ? "-" : $max}] [expr {$min eq "" ? "-" : $min}] \
            [expr {[llength $marks] ? [join $marks /] : "-"}] $case]
    }
}

set table [open $build/views/${top}_port_budgets.txt w]
puts $table "# Port budgets of $top in ps, as the constraints of each mode set them"
puts $table "# Delays count from the clock's edge at a reference pin (r1 and on, listed below), which the constraints"
puts $table "# choose at the mean clock arrival over the level's registers, or else from the ideal edge. A port"
puts $table "# without delays is a clock, is held by case analysis, or is bounded by an exception in the constraints."
puts $table [format "%-24s %-6s %-5s %-8s %8s %8s  %-5s %s" port dir mode clock max min from case]
foreach row $rows {
    puts $table [format "%-24s %-6s %-5s %-8s %8s %8s  %-5s %s" {*}$row]
}
puts $table ""
dict for {pin mark} $references {
    puts $table "$mark $pin"
}
close $table
puts "port budgets: [llength $rows] lines in $build/views/${top}_port_budgets.txt"
