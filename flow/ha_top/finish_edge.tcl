# The top's finish stage (flow/finish.tcl), after the nets that the last
# detailed route left with markers are routed again in a scratch session
# (flow/ha_top/edge_route.tcl). net1532 kept the same three markers at
# u_slice1's east edge through the detailed route and the ECO stage's
# reroute in runs R8 and R9.
rename read_db read_db_stock

proc read_db {path} {
  read_db_stock $path
  rename read_db {}
  rename read_db_stock read_db
  route_marked_nets
}

proc route_marked_nets {} {
  global build project
  set block [ord::get_db_block]
  set report $build/5_2_route_drc.rpt
  if {[file exists $build/5_3_rerouted.odb]} {
    set report $build/5_3_reroute_drc.rpt
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set total [regexp -all {violation type:} $text]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  set log [open $build/5_4_edge.rpt w]
  puts $log "[file tail $report]: $total markers on [dict size $nets] nets ([join [dict keys $nets] { }])"
  if {$total && ![dict size $nets]} {
    close $log
    error "edge route: $total markers in $report name no net"
  }
  if {![dict size $nets]} {
    close $log
    return
  }

  set channel [open $build/5_4_edge_nets.txt w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  write_def $build/5_4_edge.def
  exec openroad -exit -no_init -threads $::env(NUM_CORES) -log $build/5_4_edge.log \
    $project/flow/ha_top/edge_route.tcl > $build/5_4_edge.out 2>@1

  # the new wiring replaces the old
  set channel [open $build/5_4_edge_wires.txt]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set tech [ord::get_db_tech]
  foreach line $lines {
    lassign $line name operations
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach operation $operations {
      set values [lassign $operation kind]
      switch -- $kind {
        path {$encoder newPath [$tech findLayer [lindex $values 0]] ROUTED}
        point {$encoder addPoint {*}$values}
        tech_via {$encoder addTechVia [$tech findVia [lindex $values 0]]}
        via {
          set via [$block findVia [lindex $values 0]]
          if {$via eq "NULL"} {
            error "edge route: via [lindex $values 0] of $name is not in the database"
          }
          $encoder addVia $via
        }
        rect {$encoder addRect {*}$values}
      }
    }
    $encoder end
    puts $log "$name routed again with [llength $operations] wire operations"
  }
  close $log
}

source $env(PROJECT_ROOT)/flow/finish.tcl
