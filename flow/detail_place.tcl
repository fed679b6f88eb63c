source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl

read_db $build/3_3_place_gp.odb
read_flow_constraints
set_parasitic_estimates
set_backend_dont_use
estimate_parasitics -placement

# A buffer at every port that switches, so that the parent sees one known
# load and drive. The clock port is left to the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# slew, capacitance and fanout, then setup at the slow corner
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 50

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Reports with scan flops, clock gates, derates and uncertainty; setup binds at the slow corner
estimate_parasitics -placement
set report $build/3_5_place_dp.rpt
set channel [open $report w]
close $channel
report_design_area
report_worst_slack -max >> $report
report_tns -max >> $report
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
set select [get_pins -quiet -hierarchical *u_ao22/Y]
if {[llength $select]} {
  set channel [open $report a]
  puts $channel "change-1 select path"
  close $channel
  report_checks -scenes slow -path_delay max -through $select -digits 1 >> $report
}
report_cell_usage -file $build/3_5_place_dp_cells.rpt

# Vt shares of the standard cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(S?L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $report a]
dict for {vt count} $counts {
  puts $channel [format "cells %sVT %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
close $channel

write_db $build/3_5_place_dp.odb
