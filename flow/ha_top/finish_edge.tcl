# The top's finish stage (flow/finish.tcl), after the nets that the last
# detailed route left with markers are routed again in a scratch session
# (flow/ha_top/edge_route.tcl), and after Vt swaps chosen on flat timing of
# the whole agent (flow/ha_top/flat_swaps.tcl), and buffers resized where
# swaps alone leave flat setup within the margin, each with its two nets
# routed again in a scratch session of its own. net1532 kept the same three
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
    "source $project/flow/backend.tcl" \
    "read_db $build/5_4_flat.odb" \
    "set_kit_cut_resistance" \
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
  set resize_file $build/5_4_flat_resizes.txt
  set room_file $build/5_4_flat_room.txt
  set hold_file $build/5_4_flat_holds.txt
  file delete $hold_file
  set buffers [write_resize_room $room_file]
  set log [open $build/5_4_edge.rpt a]
  puts $log "flat resizes: $buffers top buffers have room for a larger size within the reach"
  foreach {step mode corner} {choose func slow check func fast check shift fast verify func slow} {
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(SWAP_STEP) $step
    set ::env(SWAP_FILE) $swap_file
    set ::env(RESIZE_FILE) $resize_file
    set ::env(ROOM_FILE) $room_file
    set ::env(HOLD_FILE) $hold_file
    set ::env(SWAP_MARGIN) 10
    set ::env(HOLD_TARGET) 1.0
    set ::env(FLAT_NETLISTS) $netlists
    set ::env(FLAT_SPEFS) $spefs
    exec sta -exit -no_init -threads $::env(NUM_CORES) $project/flow/ha_top/flat_swaps.tcl \
      > $build/5_4_flat_${step}_${mode}_$corner.log 2>@1
    set channel [open $build/5_4_flat_${step}_${mode}_$corner.log]
    foreach line [split [read $channel] \n] {
      if {[string match "FLAT SWAP*" $line] || [string match "FLAT RESIZE*" $line] || [string match "FLAT HOLD*" $line]} {
        puts $log $line
      }
    }
    close $channel
  }

  foreach {file kind} [list $swap_file "flat swap" $hold_file "flat hold swap"] {
    set count [apply_vt_swaps $file $kind $log]
    puts $log "${kind}s: $count cells swapped on the routed database"
  }

  # resized buffers, each placed at the nearest free sites and its nets
  # routed again with every other wire held
  set channel [open $resize_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name before after
    set inst [find_instance $name]
    set old [$inst getMaster]
    set master [[ord::get_db] findMaster $after]
    if {[$old getName] ne $before || $master eq "NULL"} {
      error "flat resizes: $name is [$old getName], not $before, or no $after"
    }
    set from [$inst getLocation]
    set box [$inst getBBox]
    set own [list [$box xMin] [$box xMax]]
    $inst swapMaster $master
    place_near $inst $own
    set to [$inst getLocation]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
    incr count
    puts $log [format "flat resize: %s %s -> %s, moved from (%.3f %.3f) to (%.3f %.3f) um, nets %s" \
      [$inst getName] $before $after {*}[lmap v [concat $from $to] {expr {$v / double($dbu)}}] $nets]
    route_in_scratch $nets 5_4_resize_$count $log
  }
  puts $log "flat resizes: $count buffers resized on the routed database"
  close $log
}

# Vt swaps of a file on the routed database: each keeps the footprint and
# the pins, so every wire stays. Returns their count.
proc apply_vt_swaps {file kind log} {
  set channel [open $file]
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
      error "$kind: $name is [$old getName], not $before, or no $after"
    }

    # a swap keeps the footprint, so every wire stays
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "$kind: $before and $after differ in size"
    }
    foreach mterm [$old getMTerms] {
      set other [$master findMTerm [$mterm getName]]
      if {$other eq "NULL" || [[$mterm getBBox] xMin] != [[$other getBBox] xMin]
          || [[$mterm getBBox] yMin] != [[$other getBBox] yMin]
          || [[$mterm getBBox] xMax] != [[$other getBBox] xMax]
          || [[$mterm getBBox] yMax] != [[$other getBBox] yMax]} {
        error "$kind: pin [$mterm getName] differs between $before and $after"
      }
    }
    $inst swapMaster $master
    puts $log "$kind: [$inst getName] $before -> $after"
    incr count
  }
  return $count
}

# A resized buffer stays within this reach of its old place, so that flat
# timing on the old parasitics still judges it: 3 um along its row or in the
# two rows either side.
set resize_reach 3.0
set resize_rows 2

# Cells of every row, as sorted spans, the partitions with their halo: a
# dictionary of row origins to {row's x span, orientation, site width, spans}.
proc row_spans {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set rows {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] getType] eq "BLOCK" ? $halo : 0}]
    set low [expr {[$box yMin] - $grow}]
    set high [expr {[$box yMax] + $grow}]
    dict for {y row} $rows {
      if {$y < $high && $y + $height > $low} {
        dict lappend taken $y [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
      }
    }
  }
  set result {}
  dict for {y row} $rows {
    set spans {}
    if {[dict exists $taken $y]} {
      set spans [lsort -integer -index 0 [dict get $taken $y]]
    }
    dict set result $y [list {*}$row $spans]
  }
  return [list $height $result]
}

# The nearest place for a cell of this width within the reach of (x0, y0),
# leaving out the span {own_low own_high} of its own row: {cost x y
# orientation}, or "" where there is none.
proc free_spot {layout x0 y0 width own_low own_high} {
  global resize_reach resize_rows
  lassign $layout height rows
  set reach [expr {round($resize_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set best ""
  for {set k -$resize_rows} {$k <= $resize_rows} {incr k} {
    set y [expr {$y0 + $k * $height}]
    if {![dict exists $rows $y]} {
      continue
    }
    lassign [dict get $rows $y] row_low row_high orient site spans
    set low [expr {max($row_low, $x0 - $reach)}]
    set high [expr {min($row_high, $x0 + $width + $reach)}]
    # free gaps between the spans in the window
    set start $low
    set gaps {}
    foreach span $spans {
      lassign $span a b
      if {$k == 0 && $a == $own_low && $b == $own_high} {
        continue
      }
      if {$b <= $start} {
        continue
      }
      if {$a >= $high} {
        break
      }
      if {$a > $start} {
        lappend gaps [list $start $a]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $high} {
      lappend gaps [list $start $high]
    }
    foreach gap $gaps {
      lassign $gap a b
      # the site nearest x0 in the gap
      set first [expr {$row_low + (($a - $row_low + $site - 1) / $site) * $site}]
      set last [expr {$row_low + (($b - $width - $row_low) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set x [expr {$row_low + round(double($x0 - $row_low) / $site) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set cost [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
  }
  return $best
}

# For each top buffer, the larger buffer sizes that have room within the
# reach, for the flat timing session to choose from (every Vt of a size has
# the same footprint).
proc write_resize_room {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set layout [row_spans]
  set channel [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x0 y0
    set larger {}
    foreach size {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
      set other [$db findMaster ${size}_ASAP7_75t_$vt]
      if {$other eq "NULL" || [$other getName] eq $master || [$other getWidth] <= [[$inst getMaster] getWidth]} {
        continue
      }
      if {[free_spot $layout $x0 $y0 [$other getWidth] [$box xMin] [$box xMax]] ne ""} {
        lappend larger $size
      }
    }
    if {[llength $larger]} {
      puts $channel [list [$inst getName] {*}$larger]
      incr count
    }
  }
  close $channel
  return $count
}

# A resized cell at the nearest free place within the reach.
proc place_near {inst own} {
  lassign [$inst getLocation] x0 y0
  set best [free_spot [row_spans] $x0 $y0 [[$inst getMaster] getWidth] {*}$own]
  if {$best eq ""} {
    error "flat resizes: no room for [$inst getName] as [[$inst getMaster] getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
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

  route_in_scratch [dict keys $nets] 5_4_edge $log
  close $log
}

# The nets routed again in a scratch session (flow/ha_top/edge_route.tcl)
# with every other wire held, and their new wiring put in place of the old.
# The session's files start with the tag.
proc route_in_scratch {nets tag log} {
  global build project
  set block [ord::get_db_block]
  set channel [open $build/${tag}_nets.txt w]
  puts $channel [join $nets \n]
  close $channel
  write_def $build/$tag.def
  set ::env(EDGE_TAG) $tag
  exec openroad -exit -no_init -threads $::env(NUM_CORES) -log $build/$tag.log \
    $project/flow/ha_top/edge_route.tcl > $build/$tag.out 2>@1

  set channel [open $build/${tag}_wires.txt]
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
    puts $log "$name routed again with [llength $operations] wire operations ($tag)"
  }
}

source $env(PROJECT_ROOT)/flow/finish.tcl
