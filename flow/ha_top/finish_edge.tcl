# The top's finish stage (flow/finish.tcl), after the nets that the last
# detailed route left with markers are routed again in a scratch session
# (flow/ha_top/edge_route.tcl), and after Vt swaps chosen on flat timing of
# the whole agent (flow/ha_top/flat_swaps.tcl). net1532 kept the same three
# markers at u_slice1's east edge through the detailed route and the ECO
# stage's reroute in runs R8 and R9.
rename read_db read_db_stock

proc read_db {path} {
  read_db_stock $path
  rename read_db {}
  rename read_db_stock read_db
  route_marked_nets
  swap_on_flat_timing
}

# An instance by the name that a written netlist gives it
proc find_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "flat swaps: no instance $name"
}

proc swap_on_flat_timing {} {
  global build project
  set views [file dirname $build]/views

  # parasitics and netlist of the top in a session of its own, since
  # extraction drops the router's patches from the database it runs on
  write_db $build/5_4_flat.odb
  set script [open $build/5_4_flat_extract.tcl w]
  puts $script [join [list \
    "source $project/flow/common.tcl" \
    "read_db $build/5_4_flat.odb" \
    "extract_parasitics -ext_model_file \$platform/rcx_patterns.rules" \
    "write_spef $build/5_4_flat.spef" \
    "write_verilog -remove_cells {FILLER* TAPCELL*} $build/5_4_flat.v"] \n]
  close $script
  exec openroad -exit -no_init -threads $::env(NUM_CORES) -log $build/5_4_flat_extract.log \
    $build/5_4_flat_extract.tcl > $build/5_4_flat_extract.out 2>@1

  # the partitions' netlists without fillers and taps
  set netlists [list $build/5_4_flat.v]
  set spefs [list . $build/5_4_flat.spef]
  foreach block {ha_slice ha_order} {
    exec grep -v -E {^ *(FILLER|TAPCELL)} $views/$block.v > $build/5_4_flat_$block.v
    lappend netlists $build/5_4_flat_$block.v
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $block} {
        lappend spefs [$inst getName] $views/$block.spef
      }
    }
  }

  set swap_file $build/5_4_flat_swaps.txt
  set log [open $build/5_4_edge.rpt a]
  foreach {step mode corner} {choose func slow check func fast check shift fast} {
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(SWAP_STEP) $step
    set ::env(SWAP_FILE) $swap_file
    set ::env(SWAP_MARGIN) 10
    set ::env(FLAT_NETLISTS) $netlists
    set ::env(FLAT_SPEFS) $spefs
    exec sta -exit -no_init -threads $::env(NUM_CORES) $project/flow/ha_top/flat_swaps.tcl \
      > $build/5_4_flat_${step}_${mode}_$corner.log 2>@1
    set channel [open $build/5_4_flat_${step}_${mode}_$corner.log]
    foreach line [split [read $channel] \n] {
      if {[string match "FLAT SWAP*" $line]} {
        puts $log $line
      }
    }
    close $channel
  }

  set channel [open $swap_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name before after
    set inst [find_instance $name]
    set old [$inst getMaster]
    set master [[ord::get_db] findMaster $after]
    if {[$old getName] ne $before || $master eq "NULL"} {
      error "flat swaps: $name is [$old getName], not $before, or no $after"
    }

    # a swap keeps the footprint, so every wire stays
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "flat swaps: $before and $after differ in size"
    }
    foreach mterm [$old getMTerms] {
      set other [$master findMTerm [$mterm getName]]
      if {$other eq "NULL" || [[$mterm getBBox] xMin] != [[$other getBBox] xMin]
          || [[$mterm getBBox] yMin] != [[$other getBBox] yMin]
          || [[$mterm getBBox] xMax] != [[$other getBBox] xMax]
          || [[$mterm getBBox] yMax] != [[$other getBBox] yMax]} {
        error "flat swaps: pin [$mterm getName] differs between $before and $after"
      }
    }
    $inst swapMaster $master
    puts $log "flat swap: [$inst getName] $before -> $after"
    incr count
  }
  puts $log "flat swaps: $count cells swapped on the routed database"
  close $log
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
