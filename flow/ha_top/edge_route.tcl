source $env(PROJECT_ROOT)/flow/common.tcl

# Scratch session of the top's finish stage. The nets that the router left
# shorted, or the two nets of a buffer that the stage resized, are routed
# again here with every other net held as special wiring, and their new
# wiring goes back into the database by finish_edge.tcl, since a detailed
# route on the whole top walks every net (78 minutes in run R9). The
# session's files start with its tag: 5_4_edge for the nets with markers,
# 5_4_resize_N for the nets of the Nth resized buffer.
read_physical_views
set tag $env(EDGE_TAG)
read_def $build/$tag.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set channel [open $build/${tag}_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel

# shapes of a routed wire, vias with their origin
proc wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      set point [odb::dbWirePathShape_point_get $shape]
      set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lappend shapes [list $via {*}$item [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$box getTechLayer] {*}$item]
      }
    }
  }
  return $shapes
}

# The path iterator leaves out the router's patches (DEF RECT).
proc wire_patches {def} {
  set patches {}
  set channel [open $def]
  set inside 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    regexp {^\s*- (\S+)} $line -> net
    if {[regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
          $line -> layer x y a b c d]} {
      dict lappend patches $net [list $layer $x $y $a $b $c $d]
    }
  }
  close $channel
  return $patches
}

# window around the nets' cells
set margin [expr {8 * $dbu}]
set boxes {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "edge route: no net $name"
  }
  if {[llength [$net getBTerms]]} {
    error "edge route: $name reaches a port"
  }
  # the window also takes the net's last route, which the new one tends to
  # follow (run R10: net3804 was routed outside a window of its cells alone)
  if {[$net getWire] ne "NULL"} {
    foreach item [wire_shapes [$net getWire]] {
      lappend boxes [lrange $item 1 4]
    }
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
set x_low [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin)}]
set y_low [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin)}]
set x_high [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin)}]
set y_high [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin)}]

# held wiring
set patches [wire_patches $build/$tag.def]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set shapes [wire_shapes $wire]
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x y a b c d
      lappend shapes [list [$tech findLayer $layer] [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
    }
  }
  set inside 0
  foreach item $shapes {
    lassign $item object x1 y1 x2 y2
    if {$x1 < $x_high && $x2 > $x_low && $y1 < $y_high && $y2 > $y_low} {
      set inside 1
      break
    }
  }
  if {$inside} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      lassign $item object x1 y1 x2 y2 x y
      if {$x ne ""} {
        odb::dbSBox_create $special $object $x $y NONE
      } else {
        odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 COREWIRE
      }
    }
    incr held
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# The nets have no pin on a partition, so within the window they stay off
# M7 and V6 over the partitions. A drop from M7 near a partition edge lands
# its M6 in the partition's obstruction (run R8 and R9: net1532 at
# u_slice1's east edge after every reroute).
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm getInst] eq $inst} {
        error "edge route: $name has a pin on [$inst getName]"
      }
    }
  }
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin], $x_low)}]
  set y1 [expr {max([$box yMin], $y_low)}]
  set x2 [expr {min([$box xMax], $x_high)}]
  set y2 [expr {min([$box yMax], $y_high)}]
  if {$x1 < $x2 && $y1 < $y2} {
    foreach layer {M7 V6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    incr blocked
  }
}
puts [format "edge route: window %.1f %.1f %.1f %.1f um, %d nets held, %d partitions blocked on M7, %d nets to route" \
  [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
  [expr {$y_high / double($dbu)}] $held $blocked [llength $changed]]

set_routing_layers -signal M2-$top_layer
global_route -congestion_report_file $build/${tag}_congestion.rpt
detailed_route -output_drc $build/${tag}_drc.rpt -verbose 1 -droute_end_iter 20

set channel [open $build/${tag}_drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
if {$markers} {
  error "edge route: $markers router markers left"
}

# Each net's wiring as decoder operations, for the finish session. The
# router's patches (RECT) come from the DEF, each as a path of its own.
write_def $build/${tag}_routed.def
set patches [wire_patches $build/${tag}_routed.def]
set channel [open $build/${tag}_wires.txt w]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "edge route: $name not routed"
  }
  foreach item [wire_shapes $wire] {
    lassign $item object x1 y1 x2 y2
    if {$x1 < $x_low || $x2 > $x_high || $y1 < $y_low || $y2 > $y_high} {
      error "edge route: $name was routed outside the window"
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {lappend operations [list path [[$decoder getLayer] getName]]}
      4 {lappend operations [list point {*}[lrange [$decoder getPoint] 0 1]]}
      6 {lappend operations [list via [[$decoder getVia] getName]]}
      7 {lappend operations [list tech_via [[$decoder getTechVia] getName]]}
      8 {}
      9 - 10 {}
      12 {break}
      default {error "edge route: $name has a wire operation $op that the copy does not handle"}
    }
  }
  if {[dict exists $patches $name]} {
    foreach patch [dict get $patches $name] {
      lassign $patch layer x y a b c d
      lappend operations [list path $layer] [list point $x $y] [list rect $a $b $c $d]
    }
  }
  puts $channel [list $name $operations]
}
close $channel
puts "edge route: [llength $changed] nets routed, no marker"
