source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl

read_db $build/5_2_route.odb
read_clocked_constraints
set_backend_dont_use
set block [ord::get_db_block]

# The resizer takes no extracted parasitics, so it works on global-route
# estimates of the same layer adjustments as the route, with a wider slew
# margin. Extraction would also drop the router's patches before the route.
set_parasitic_estimates
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.2
global_route -allow_congestion
estimate_parasitics -global_routing

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew and hold misses left by detailed routing. Only cells that change, and
# their nets, are routed again.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 2
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_congestion.rpt

set_routing_layers -signal M2-$top_layer
detailed_route \
  -output_drc $build/5_3_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $build/5_3_eco.odb
