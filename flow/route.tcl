# Routing: global route, repair on routed estimates, antennas, detailed route and extraction

set input_db $::env(FLOW_BUILD)/cts/cts.odb
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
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
