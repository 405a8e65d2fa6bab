# Nets of the noise screen with their pin capacitance and SS slews, of the bank or of the top with its banks

set root [file normalize [file join [file dirname [info script]] ../..]]

source [file join [file dirname [info script]] common.tcl]

proc optional_setting {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc driver_pin {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return {}
}

# Output pin that drives a net, or else its input port
proc net_driver {net} {
    set pin [driver_pin $net]
    if {$pin ne ""} {
        return $pin
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            return $port
        }
    }
    return {}
}

proc is_buffer {cell} {
    set master [get_lib_cells -of_objects $cell]
    return [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
}

# Nets from the given nets down through buffers and inverters. A bank pin ends a branch, because the bank's own
# run screens what lies inside.
proc buffer_tree {nets} {
    set tree {}
    set queue $nets
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set name [get_full_name $net]
        if {[dict exists $tree $name]} {
            continue
        }
        dict set tree $name $net
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[is_buffer $cell]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue [get_nets -of_objects $output]
                }
            }
        }
    }
    return $tree
}

# A net and the buffers and inverters ahead of it, up to the first other driver
proc buffer_chain {net} {
    set chain {}
    while {$net ne "" && ![dict exists $chain [get_full_name $net]]} {
        dict set chain [get_full_name $net] $net
        set driver [driver_pin $net]
        set net {}
        if {$driver ne "" && ![get_property $driver is_hierarchical]} {
            set cell [get_cells -of_objects $driver]
            if {[is_buffer $cell]} {
                set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            }
        }
    }
    return $chain
}

# Sequential cells of the level whose names match pattern
proc registers {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            lappend found $cell
        }
    }
    return $found
}

proc output_nets {cells} {
    set nets {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc edge_slews {pin} {
    set slews {}
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew ne "" && $slew > 0} {
            lappend slews $slew
        }
    }
    return $slews
}

proc measure {} {
    global root

    set level [setting NOISE_LEVEL]
    if {$level ni {bank top}} {
        error "NOISE_LEVEL is $level, not bank or top"
    }
    set bank_netlist [input_file [setting NOISE_BANK_NETLIST]]
    set bank_spef [input_file [setting NOISE_BANK_SPEF]]
    if {$level eq "top"} {
        set top_netlist [input_file [setting NOISE_TOP_NETLIST]]
        set top_spef [input_file [setting NOISE_TOP_SPEF]]
    }
    set sdc [input_file [setting NOISE_SDC]]
    set report_folder [setting NOISE_REPORTS]
    set reset_synchronizers [optional_setting NOISE_RESET_SYNCHRONIZERS]
    set bit_synchronizers [optional_setting NOISE_BIT_SYNCHRONIZERS]
    set reset_registers [optional_setting NOISE_RESET_REGISTERS]
    file mkdir $report_folder

    # Libraries
    source $root/flow/settings/common.tcl
    set_thread_count $threads
    set views [corner_views]
    set slow_views [dict get $views slow]
    read_views [dict create slow $slow_views]

    # Netlists and parasitics
    # The top is read flat on the bank's netlist, so that the pins of a top net include those inside the banks and
    # the slews at the bank edge see the banks' own wires.
    read_verilog $bank_netlist
    if {$level eq "top"} {
        read_verilog $top_netlist
        link_design gyrfalcon
        set banks [get_cells -filter "ref_name == bank" *]
        if {[llength $banks] == 0} {
            error "the top has no bank instance"
        }
    } else {
        link_design bank
        set banks {}
    }
    set_mode func
    define_scene slow -mode func -liberty $slow_views
    read_spef [expr {$level eq "top" ? $top_spef : $bank_spef}]
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $bank_spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {[llength [all_clocks]] == 0} {
        error "the constraints define no clock"
    }

    # Clock nets
    # A net is a clock net where the timer propagates a clock of the functional mode to its driver.
    set classes {}
    foreach net [get_nets *] {
        set driver [net_driver $net]
        if {$driver ne "" && [llength [get_property $driver clocks]] > 0} {
            dict set classes [get_full_name $net] [list clock $net]
        }
    }
    set gates {}
    foreach cell [get_cells *] {
        set master [get_lib_cells -quiet -of_objects $cell]
        if {$master ne "" && [get_property $master is_clock_gate]} {
            lappend gates $cell
        }
    }
    foreach gate $gates {
        foreach net [output_nets [list $gate]] {
            if {![dict exists $classes [get_full_name $net]]} {
                error "the output of clock gate [get_full_name $gate] is not a clock net"
            }
        }
    }
    puts "noise nets, $level: [llength $gates] clock gates, [llength [all_clocks]] clocks"

    # Synchronizers
    # The wrappers name their stages stage1 and stage2. Every first stage of the level must belong to a listed
    # synchronizer, so that one left out of the lists fails here.
    set firsts {}
    foreach name [concat $reset_synchronizers $bit_synchronizers] {
        set first [registers "$name.stage1\$*"]
        set last [registers "$name.stage2\$*"]
        if {[llength $first] != 1 || [llength $last] != 1} {
            error "synchronizer $name has [llength $first] first and [llength $last] last stages"
        }
        lappend firsts [get_full_name $first]
    }
    foreach cell [registers "*.stage1\$*"] {
        if {[get_full_name $cell] ni $firsts} {
            error "[get_full_name $cell] is the first stage of an unlisted synchronizer"
        }
    }
    puts "noise nets, $level: [llength $reset_synchronizers] reset and [llength $bit_synchronizers] bit synchronizers"

    # Synchronizer inputs
    # Data and asynchronous set and reset pins of each first stage, with the buffers ahead of them. Clock and scan
    # pins belong to their own classes.
    foreach name $firsts {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {[get_property $pin is_clock] || [get_property $pin name] in {SE SI}} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            dict for {member object} [buffer_chain $net] {
                if {![dict exists $classes $member]} {
                    dict set classes $member [list synchronizer $object]
                }
            }
        }
    }

    # Resets
    # From the last stage of each reset synchronizer and from each register of the reset pipeline behind them
    # through the buffer trees
    set roots {}
    foreach name $reset_synchronizers {
        lappend roots {*}[registers "$name.stage2\$*"]
    }
    foreach pattern $reset_registers {
        set found [registers "$pattern\$*"]
        if {[llength $found] == 0} {
            error "no reset register matches $pattern"
        }
        lappend roots {*}$found
    }
    dict for {member object} [buffer_tree [output_nets $roots]] {
        if {![dict exists $classes $member]} {
            dict set classes $member [list reset $object]
        }
    }
    puts "noise nets, $level: [llength $roots] reset roots"

    # Scan enable
    set scan_port [get_ports -quiet scan_en]
    if {$scan_port eq ""} {
        error "the level has no scan_en port"
    }
    dict for {member object} [buffer_tree [get_nets -of_objects $scan_port]] {
        if {![dict exists $classes $member]} {
            dict set classes $member [list scan_enable $object]
        }
    }

    # Screened nets
    # Pin capacitance is the smaller of rise and fall at SS, which can only raise a net's ratio.
    set scene [sta::find_scene slow]
    set table [open $report_folder/nets.txt w]
    puts $table "# class net pin_fF slew_ps"
    dict for {name entry} $classes {
        lassign $entry class net
        set pin_cap [expr {1e15 * [$net pin_capacitance $scene min]}]
        set driver [net_driver $net]
        set slew -
        if {$driver ne "" && [llength [edge_slews $driver]] > 0} {
            set slew [format %.1f [tcl::mathfunc::max {*}[edge_slews $driver]]]
        }
        puts $table [format "%s %s %.4f %s" $class $name $pin_cap $slew]
    }
    close $table

    # Slews of every net of the level, for the aggressors
    set table [open $report_folder/slews.txt w]
    puts $table "# net fastest_ps"
    set timed 0
    foreach net [get_nets *] {
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set slews [edge_slews $driver]
        if {[llength $slews] > 0} {
            puts $table [format "%s %.1f" [get_full_name $net] [tcl::mathfunc::min {*}$slews]]
            incr timed
        }
    }
    close $table
    if {$timed == 0} {
        error "no net of the level has a slew"
    }
    puts "noise nets, $level: [dict size $classes] nets in scope, $timed nets with a slew at SS"
}

if {[catch {measure} message]} {
    puts "noise nets: not found ($message): FAIL"
    exit 2
}
exit 0
