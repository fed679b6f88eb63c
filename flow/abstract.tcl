source $env(PROJECT_ROOT)/flow/common.tcl

read_db $build/3_5_place_dp.odb
read_flow_constraints
set_parasitic_estimates

# A trial clock tree, in this session only, gives the model the latency of a
# built tree; the bare placed clock net of several thousand sinks reads
# several nanoseconds. The placed database keeps no tree.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The model counts the input drivers into every arc, which the top's own
# drivers then count again: drive the ports ideally here.
set_drive 0 [all_inputs]

set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
