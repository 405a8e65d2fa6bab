# ECO round on the routed database: edits from eco/LEVEL, repair on extracted wires, incremental routing

set input_db $::env(FLOW_BUILD)/route/route.odb
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
file mkdir $build/eco
extract_parasitics -for_timing -ext_model_file $extraction_rules

# Edits
global_route -start_incremental
foreach script [lsort [glob -nocomplain $root/eco/$level/*.tcl]] {
    puts "eco: $script"
    source $script
}

# Repair
repair_design
repair_paths $setup_margin narrow
detailed_placement
check_placement
global_route -end_incremental

# Routing of what changed
set top_routing [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing

extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_report eco
write_db $build/eco/eco.odb
write_def $build/eco/eco.def
