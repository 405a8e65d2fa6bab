# ECO round on the routed database: edits from eco/LEVEL, repair on extracted wires, incremental routing

set input_db $::env(FLOW_BUILD)/route/route.odb
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] quiet.tcl]
file mkdir $build/eco
extract_parasitics -for_timing -ext_model_file $extraction_rules

# Edits
# Each script in eco/LEVEL edits the routed database, and what changed is routed again.
set top_routing [lindex [split $signal_layers -] 1]
set edits [lsort [glob -nocomplain $root/eco/$level/*.tcl]]
if {[llength $edits]} {
    global_route -start_incremental
    foreach script $edits {
        puts "eco: $script"
        source $script
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing
    extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# Repair on extracted wires
# A level may count switching neighbours in this stage alone, by its own factor.
if {[info exists eco_crosstalk_factor]} {
    set ::crosstalk_factor $eco_crosstalk_factor
    run_hook session
}
# Rounds of repair, routing and extraction, each taken back if it ends worse, where the router offers that;
# else one round of repair and incremental routing.
if {[info commands ::hook_routed_repair] ne ""} {
    hook_routed_repair $route_setup_margin $hold_margin $extraction_rules \
        [list -output_drc $build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing]
} else {
    global_route -start_incremental
    repair_design
    repair_paths $route_setup_margin narrow
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing
}

# Quiet nets after repair
# Repair buffers the quiet trees again, and the new nets have no rule. Where a level asks for it, they take the
# rule, lose their wires and are routed again.
if {[info exists quiet_after_repair]} {
    set block [ord::get_db_block]
    set rule [quiet_rule $block]
    set bare [lsearch -all -inline -not [lmap net [quiet_nets $block] {
        expr {[$net getNonDefaultRule] eq "NULL" ? $net : ""}
    }] {}]
    puts "eco: [llength $bare] quiet nets without the rule"
    if {[llength $bare]} {
        global_route -start_incremental
        foreach net $bare {
            $net setNonDefaultRule $rule
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing
    }
}

# Markers left by the router
source [file join [file dirname [info script]] markers.tcl]
clear_router_markers $build/eco [list -output_drc $build/eco/drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_routing]

extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_report eco
write_db $build/eco/eco.odb
write_def $build/eco/eco.def
