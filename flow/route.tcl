# Routing: global route, repair on routed estimates, antennas, detailed route and extraction

set input_db $::env(FLOW_BUILD)/cts/cts.odb
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] quiet.tcl]
file mkdir $build/route

# Spaced port wires
# Port nets that run a long way side by side keep a free track between them. At the top, the scan ports on the
# north edge drop across the north banks on M7 for 180 um or more, and two such wires on neighbouring tracks
# load the port's driver past the slew limit.
if {[info exists spaced_ports]} {
    create_ndr -name port_spacing -spacing {M6:M7 *2}
    foreach port [get_ports $spaced_ports] {
        assign_ndr -ndr port_spacing -net [get_full_name [get_nets -of_objects $port]]
    }
}

# Spaced clocks and long nets
# Coupling on a clock net moves the clock edge, and on a long net it grows with the run, which its driver must
# charge twice over when a neighbour switches against it. Every clock net keeps a free track on each side on the
# layers of spaced_clock_layers, and every signal net whose pins span more than spaced_length on those of
# spaced_layers. Where a level spaces only the clock nets named in spaced_trunk_nets, on spaced_trunk_layers,
# these are the ones that every register shares.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists spaced_clock_layers]} {
    create_ndr -name clock_spacing -spacing [list $spaced_clock_layers *2]
    set clock_rule [$block findNonDefaultRule clock_spacing]
    set clock_nets [lmap net [sta::find_all_clk_nets] { $block findNet [get_full_name $net] }]
    foreach net $clock_nets {
        if {$net ne "NULL"} { $net setNonDefaultRule $clock_rule }
    }
    puts "spacing: [llength $clock_nets] clock nets"
}
if {[info exists spaced_trunk_nets]} {
    create_ndr -name trunk_spacing -spacing [list $spaced_trunk_layers *2]
    set trunk_rule [$block findNonDefaultRule trunk_spacing]
    set trunk_count 0
    foreach net [$block getNets] {
        foreach pattern $spaced_trunk_nets {
            if {[string match $pattern [$net getName]]} {
                $net setNonDefaultRule $trunk_rule
                incr trunk_count
                break
            }
        }
    }
    puts "spacing: $trunk_count clock trunk nets"
}
if {[info exists spaced_length]} {
    create_ndr -name long_spacing -spacing [list $spaced_layers *2]
    set long_rule [$block findNonDefaultRule long_spacing]
    set long_count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach term [$net getBTerms] {
            set box [$term getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} continue
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span > $spaced_length} {
            $net setNonDefaultRule $long_rule
            incr long_count
        }
    }
    puts "spacing: $long_count nets over $spaced_length um"
}

# Quiet nets
if {[info exists quiet_ports] || [info exists quiet_registers]} {
    set rule [quiet_rule $block]
    set nets [quiet_nets $block]
    foreach net $nets { $net setNonDefaultRule $rule }
    puts "spacing: [llength $nets] quiet nets"
}

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/route/congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_paths $route_setup_margin narrow
detailed_placement
check_placement
global_route -congestion_report_file $build/route/congestion.rpt
repair_antennas

# Detailed route
set top_routing [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing
run_hook routed

# Extraction
extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_report route
write_db $build/route/route.odb
write_def $build/route/route.def
