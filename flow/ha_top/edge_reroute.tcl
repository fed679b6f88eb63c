source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl

# The detailed route can leave a net on an M7 track over a partition whose
# step down to M6 lands inside the partition's obstruction at its east or
# west edge (run R6: three shorts at u_slice0, R7: one net at u_slice1,
# each kept through 40 passes). Such nets lose their wires and are routed
# again on the routed database. R7's net came down from the last free M7
# track, 0.52 um inside the edge, where the ring's edge obstruction ends, so
# M7 from 3 um to 0.5 um inside that edge, 10 um either side of the marker,
# is obstructed first, and the router steps down in the channel instead. The
# obstructions stay, as the ring's do.
file delete -force $build/5_3_reroute.odb
set report [open $build/5_2_route_drc.rpt]
set text [read $report]
close $report

# markers: type, sources, box
set markers {}
foreach {whole type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  lappend markers [list $type $sources $x1 $y1 $x2 $y2 $layer]
}
set total [regexp -all {violation type:} $text]
if {[llength $markers] != $total} {
  error "edge reroute: read [llength $markers] of $total markers in 5_2_route_drc.rpt"
}
if {!$total} {
  puts "edge reroute: no marker left by the detailed route"
  exit
}

read_db $build/5_2_route.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

# partition edges within 1 um of a marker
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match u_* [$inst getName]]} {
    lappend partitions $inst
  }
}
set nets {}
set other 0
foreach marker $markers {
  lassign $marker type sources x1 y1 x2 y2 layer
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set edge ""
  foreach inst $partitions {
    set bound [$inst getBBox]
    if {[lindex $box 3] < [$bound yMin] || [lindex $box 1] > [$bound yMax]} {
      continue
    }
    foreach x [list [$bound xMin] [$bound xMax]] side {1 -1} {
      if {abs([lindex $box 0] - $x) <= $dbu || abs([lindex $box 2] - $x) <= $dbu} {
        set edge [list $inst $x $side]
      }
    }
  }
  if {$edge eq ""} {
    incr other
    continue
  }
  lassign $edge inst x side
  set bound [$inst getBBox]
  set near [expr {$x + $side * round(0.5 * $dbu)}]
  set far [expr {$x + $side * round(3.0 * $dbu)}]
  odb::dbObstruction_create $block $m7 [expr {min($near, $far)}] \
    [expr {max([$bound yMin], [lindex $box 1] - 10 * $dbu)}] [expr {max($near, $far)}] \
    [expr {min([$bound yMax], [lindex $box 3] + 10 * $dbu)}]
  foreach name [regexp -all -inline {net:(\S+)} $sources] {
    if {[string match net:* $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
}
puts "edge reroute: $total markers, [dict size $nets] nets at partition edges, $other markers elsewhere"
if {![dict size $nets]} {
  exit
}

read_clocked_constraints
set_parasitic_estimates
global_route -start_incremental
dict for {name net} $nets {
  puts "edge reroute: $name"
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $build/5_3_reroute_congestion.rpt
set_routing_layers -signal M2-$top_layer
if {[info exists route_threads]} {
  set_thread_count $route_threads
}
detailed_route -output_drc $build/5_3_reroute_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "edge reroute: unrouted nets remain"
}
write_db $build/5_3_reroute.odb
