# Spare clusters for metal-only changes, seven kinds each. ASAP7 has no MUX2,
# so AO22 stands for it with the cluster's inverter on the select.
set spare_kinds {
  nand        NAND2x1_ASAP7_75t_R
  nor         NOR2x1_ASAP7_75t_R
  inverter    INVx1_ASAP7_75t_R
  aoi22       AOI22x1_ASAP7_75t_R
  ao22        AO22x1_ASAP7_75t_R
  flop        SDFHx1_ASAP7_75t_R
  clock_gate  ICGx1_ASAP7_75t_R
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Count: 2% of the instances, with a fifth more for the clock tree and the
# repair buffers still to come. A cluster is seven spares and one tie cell.
set instances [llength [$block getInsts]]
set cluster_count [expr {int(ceil(0.02 * 1.2 * $instances / (7 - 8 * 0.02 * 1.2)))}]

# Blocked areas: macros and partitions with their halo and pin band
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$macro_halo + $pin_band}]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
      [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
  }
}

# nearest point outside every blocked area
proc free_point {x y blocked} {
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Sites on a lattice over the core. Its pitch keeps every point within 15.5 um
# of a cluster (20 um less the cluster's own spread) and gives the count; sites
# that fall in a blocked area move to its nearest edge, and sites that meet
# there merge.
lassign $core_box core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set pitch [expr {min(22.0, sqrt($core_width * $core_height / $cluster_count))}]
while 1 {
  set sites {}
  set columns [expr {int(ceil($core_width / $pitch))}]
  set rows [expr {int(ceil($core_height / $pitch))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$core_x1 + ($column + 0.5) * $core_width / $columns}]
      set y [expr {$core_y1 + ($row + 0.5) * $core_height / $rows}]
      lassign [free_point $x $y $blocked] x y
      set x [expr {min(max($x, $core_x1 + 3.0), $core_x2 - 3.0)}]
      set y [expr {min(max($y, $core_y1 + 1.0), $core_y2 - 1.0)}]
      set near 0
      foreach site $sites {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < $pitch / 2} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend sites [list $x $y]
      }
    }
  }
  if {[llength $sites] >= $cluster_count} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}

# The slice's issue select gets the cluster nearest to it, moved onto it, so
# that the A1 change finds its spares within 10 um.
foreach inst [$block getInsts] {
  if {[string match *u_ao22 [$inst getName]] && [[$inst getMaster] getName] eq "AO22x1_ASAP7_75t_R"} {
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set nearest 0
    set best 1e9
    set index 0
    foreach site $sites {
      set distance [expr {hypot([lindex $site 0] - $x, [lindex $site 1] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lset sites $nearest [list [expr {$x + 1.0}] [expr {$y + 0.54}]]
  }
}

# Spare flops and clock gates hang on the clock net of the nearest flop whose
# clock is a root: the clock port, or a generated clock's source net.
set clock_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net eq "NULL" || $net eq ""} {
      lappend clock_roots [[[$block findBTerm [get_full_name $source]] getNet] getName]
    } else {
      lappend clock_roots [get_full_name $net]
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [$net getName] in $clock_roots} {
    lassign [$inst getLocation] x y
    lappend leaves [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
  }
}
if {![llength $leaves]} {
  error "no flop on a clock root for the spare flops"
}

# Banks: more clusters gathered round the registers where a level's later
# changes land, from the level's settings (spare_banks: an instance pattern and
# a cluster count). A bank is a block of sites 6 um apart in x and 3 um in y,
# centred on the registers' mean position after global placement; the legalizer
# then takes each cluster to the nearest free row.
if {[info exists spare_banks]} {
  foreach {pattern count} $spare_banks {
    set xs {}
    set ys {}
    set bank_clocks {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
          dict incr bank_clocks [[$clock_pin getNet] getName]
        }
      }
    }
    if {![llength $xs]} {
      error "spare bank: no instance matches $pattern"
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set columns [expr {int(ceil(sqrt($count * 2.0)))}]
    set rows [expr {int(ceil($count / double($columns)))}]
    for {set index 0} {$index < $count} {incr index} {
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      set x [expr {$centre_x + ($column - ($columns - 1) / 2.0) * 6.0}]
      set y [expr {$centre_y + ($row - ($rows - 1) / 2.0) * 3.0}]
      lassign [free_point $x $y $blocked] x y
      set x [expr {min(max($x, $core_x1 + 3.0), $core_x2 - 3.0)}]
      set y [expr {min(max($y, $core_y1 + 1.0), $core_y2 - 1.0)}]
      lappend sites [list $x $y $pattern]
    }
    # the bank's flops and clock gates hang on the registers' own clock where
    # that is a root, else on the nearest leaf as any cluster's do
    set bank_clock ""
    foreach {name registers} [lsort -stride 2 -index 1 -integer -decreasing $bank_clocks] {
      if {$name in $clock_roots} {
        set bank_clock $name
        break
      }
    }
    dict set bank_clock_of $pattern $bank_clock
    puts [format "spare bank: %d clusters round %d instances matching %s at (%.1f, %.1f) um, clock %s" \
      $count [llength $xs] $pattern $centre_x $centre_y $bank_clock]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set row_height 0.27
set number 0
foreach site $sites {
  lassign $site x y bank
  set y [expr {round($y / $row_height) * $row_height}]

  set clock_net ""
  set best 1e9
  set bank_clock [expr {$bank ne "" ? [dict get $bank_clock_of $bank] : ""}]
  foreach leaf $leaves {
    if {$bank_clock ne "" && [[lindex $leaf 2] getName] ne $bank_clock} {
      continue
    }
    set distance [expr {hypot([lindex $leaf 0] - $x, [lindex $leaf 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set clock_net [lindex $leaf 2]
    }
  }

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${number}_tie]
  set tie_net [odb::dbNet_create $block spare_${number}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind master} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${number}_$kind]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  foreach kind {flop clock_gate} {
    [[$block findInst spare_${number}_$kind] findITerm CLK] connect $clock_net
  }
  [[$block findInst spare_${number}_flop] findITerm SE] connect $scan_enable
  [[$block findInst spare_${number}_clock_gate] findITerm SE] connect $tie_net

  # one row, centred on the site
  set width 0
  foreach inst $cells {
    set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set left [expr {$x - $width / 2}]
  foreach inst $cells {
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth] / double($dbu)}]
    if {![string match *_flop [$inst getName]] && ![string match *_clock_gate [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr number
}
puts "spare clusters: $number ([expr {7 * $number}] spare cells, target $cluster_count clusters)"
