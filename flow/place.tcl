# Placement: global placement, scan stitching, repair and legalization

set input_db $::env(FLOW_BUILD)/floorplan/floorplan.odb
source [file join [file dirname [info script]] load.tcl]
file mkdir $build/place
source $flow/scan.tcl

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
scan_stitch
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement

# Timing repair
estimate_parasitics -placement
repair_paths $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

stage_report place
write_db $build/place/place.odb
write_def $build/place/place.def
