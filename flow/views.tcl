# Bank views for the top: abstract LEF and a timing model, one corner a session

set input_db $::env(FLOW_BUILD)/finish/final.odb
set clock_tree_built 1
set views_corner $::env(FLOW_CORNER)
set views_without_drivers 1
source [file join [file dirname [info script]] load.tcl]
read_spef $build/finish/final.spef

# The model carries no derate, because the top's constraints derate the block's arcs as their own cells.
unset_timing_derate
file mkdir $build/views
write_timing_model -corner $views_corner -library_name ${top}_$views_corner -cell_name $top \
    $build/views/${top}_$views_corner.lib
if {$views_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
report_clock_latency > $build/views/${top}_${views_corner}_latency.txt
