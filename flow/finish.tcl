# Finish: fill, final checks and the hand-off netlist, parasitics and DEF

set input_db $::env(FLOW_BUILD)/eco/eco.odb
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
file mkdir $build/finish

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Checks
check_antennas -report_file $build/finish/antennas.rpt
drt::check_drc -output_file $build/finish/drc.rpt

# Hand-off views
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $build/finish/final.spef
stage_report finish
write_verilog $build/finish/final.v
write_db $build/finish/final.odb
write_def $build/finish/final.def
