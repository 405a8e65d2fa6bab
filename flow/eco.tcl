# ECO round on the routed database: edits from eco/LEVEL, repair on extracted wires, incremental routing

set input_db $::env(FLOW_BUILD)/route/route.odb
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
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

extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_report eco
write_db $build/eco/eco.odb
write_def $build/eco/eco.def
