# The SoC ring owns every third M7 track from the west edge over the whole
# outline, partitions included
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [$m7 getWidth]
set index 0
foreach track [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$track - $m7_width / 2}] 0 \
      [expr {$track + $m7_width / 2}] $die_top
  }
  incr index
}

# A via from M7 down to M6 lands an M6 pad around it, so a via on an M7 track
# over a partition, within reach of its east or west edge, puts that pad into
# the partition's M6 obstruction. Run R6's detailed route ended on three such
# shorts at u_slice0's east edge (x = 155.028 um), where its M4 pins face the
# channel, and spent 40 passes on them. Every free M7 track from 0.5 um
# inside to 0.1 um outside each partition's east and west edges is
# obstructed, and so is V6 in a 0.5 um strip inside every partition edge.
# The partitions' own M6 shapes, and so the grid's V6 vias onto them, end
# 1.1 um inside their edges.
set v6 [[ord::get_db_tech] findLayer V6]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inside [expr {round(0.5 * $dbu)}]
set outside [expr {round(0.1 * $dbu)}]
set m7_spacing [$m7 getSpacing]
set supply_boxes {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
        lappend supply_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
proc supply_beside {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 1
    }
  }
  return 0
}
set edge_tracks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match u_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set index 0
  foreach track [[$block findTrackGrid $m7] getGridX] {
    set near_west [expr {$track >= $x0 - $outside && $track <= $x0 + $inside}]
    set near_east [expr {$track >= $x1 - $inside && $track <= $x1 + $outside}]
    if {$index % 3 != 0 && ($near_west || $near_east) && ![supply_beside $supply_boxes \
        [expr {$track - $m7_width / 2 - $m7_spacing}] $y0 [expr {$track + $m7_width / 2 + $m7_spacing}] $y1]} {
      odb::dbObstruction_create $block $m7 [expr {$track - $m7_width / 2}] $y0 \
        [expr {$track + $m7_width / 2}] $y1
      incr edge_tracks
    }
    incr index
  }
  odb::dbObstruction_create $block $v6 $x0 $y0 [expr {$x0 + $inside}] $y1
  odb::dbObstruction_create $block $v6 [expr {$x1 - $inside}] $y0 $x1 $y1
  odb::dbObstruction_create $block $v6 $x0 $y0 $x1 [expr {$y0 + $inside}]
  odb::dbObstruction_create $block $v6 $x0 [expr {$y1 - $inside}] $x1 $y1
}
puts "M7 tracks obstructed at the partitions' east and west edges: $edge_tracks"

# Power grid vias whose cuts stick out of their own net's straps. Where a
# core M8 strap stops 1 um short of a partition, pdngen still puts an M8 to M9
# via array into a 29 nm sliver of overlap with an M9 strap beside the
# partition's edge (run R7: 137 V8 cuts at x = 285.97 um west of u_slice2,
# each 11 nm outside the M9 strap). Such a via carries no current worth
# keeping, as long as its lower strap keeps another via whose cuts both
# straps contain; the proc stops before removing one that would not.
#
# Returns the vias on the given cut layers that have a cut not contained in
# one strap of its net on the layer below and one on the layer above; with
# remove 1 it destroys them too.
proc stray_grid_vias {block cut_layers remove} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict lappend straps [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }

    # each via's cuts, and whether both straps contain every one
    set stray {}
    set held {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        lassign [$shape getViaXY] via_x via_y
        set outside 0
        set cuts {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "CUT" || [$layer getName] ni $cut_layers} {
            continue
          }
          set cut [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
          lappend cuts [list [[$layer getLowerLayer] getName] $cut]
          foreach metal [list [$layer getLowerLayer] [$layer getUpperLayer]] {
            if {[containing_strap $straps [$metal getName] $cut] eq ""} {
              set outside 1
            }
          }
        }
        if {![llength $cuts]} {
          continue
        }
        if {$outside} {
          lappend stray [list $shape $via_x $via_y $cuts]
        } else {
          lappend held $cuts
        }
      }
    }

    # the lower strap of a stray via must keep a via that stays
    foreach item $stray {
      lassign $item shape via_x via_y cuts
      set location [format "%s via at %.3f %.3f" $net_name [expr {$via_x / double($dbu)}] [expr {$via_y / double($dbu)}]]
      set lower [lindex $cuts 0 0]
      set kept 0
      foreach strap [dict get $straps $lower] {
        if {![box_overlaps $strap [lindex $cuts 0 1]]} {
          continue
        }
        foreach other $held {
          foreach cut $other {
            if {[lindex $cut 0] eq $lower && [box_contains $strap [lindex $cut 1]]} {
              set kept 1
            }
          }
        }
      }
      if {!$kept} {
        error "$location sticks out of its straps, and no $lower strap under it keeps another via up"
      }
      lappend found $location
    }
    if {$remove} {
      foreach item $stray {
        odb::dbSBox_destroy [lindex $item 0]
      }
    }
  }
  return $found
}

proc box_contains {outer inner} {
  expr {[lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1]
    && [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3]}
}

proc box_overlaps {first second} {
  expr {[lindex $first 0] < [lindex $second 2] && [lindex $second 0] < [lindex $first 2]
    && [lindex $first 1] < [lindex $second 3] && [lindex $second 1] < [lindex $first 3]}
}

proc containing_strap {straps layer cut} {
  if {[dict exists $straps $layer]} {
    foreach strap [dict get $straps $layer] {
      if {[box_contains $strap $cut]} {
        return $strap
      }
    }
  }
  return ""
}

# They are removed where the grid is built; at the global route, where this
# file runs again, none is left to remove.
set stray [stray_grid_vias $block {V8} 1]
foreach via $stray {
  puts "stray grid via removed: $via"
}
puts "stray grid vias removed: [llength $stray]"
