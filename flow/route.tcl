source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl
set step $env(ROUTE_STEP)

if {$step eq "global"} {
  read_db $build/4_1_cts.odb
  read_clocked_constraints
  set_parasitic_estimates
  set_backend_dont_use

  # M2 is kept half free, since its end-of-line keep-outs made most of the
  # detailed router's work on the first slice
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-$top_layer 0.2
  pin_access

  # A route with overflow stops here, with its congestion report and database
  # for the picture, since detailed routing would not converge on it.
  set congestion $build/5_1_congestion.rpt
  if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    write_db $build/5_1_grt_failed.odb
    error "global route: $message (congestion in $congestion)"
  }

  # repair on global-route parasitics, rerouting only what changed
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  estimate_parasitics -global_routing
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 50
  repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  check_placement -verbose

  estimate_parasitics -global_routing
  report_stage 5_1_grt
  write_db $build/5_1_grt.odb
} else {
  read_db $build/5_1_grt.odb
  set_routing_layers -signal M2-$top_layer

  detailed_route \
    -output_drc $build/5_2_route_drc.rpt \
    -output_maze $build/5_2_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

  # ASAP7 has no antenna rules, so this only confirms that none applies
  check_antennas -report_file $build/5_2_antennas.rpt

  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  write_db $build/5_2_route.odb
}
