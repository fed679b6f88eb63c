source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl

read_db $build/3_5_place_dp.odb
read_flow_constraints
set_parasitic_estimates
set_backend_dont_use
set block [ord::get_db_block]

# The tree builder puts SRAMs, hardened partitions and clock gates on a macro
# tree of its own, which clocks them apart from the flops and costs hold
# buffers on every macro input. SRAM and spare clock gate pins leave the clock
# net for the build and join the register tree after. A partition's pin leaves
# too, and joins the tree where its arrival plus the mean arrival of the
# partition's registers meets the flops' mean arrival.
set sram_clocks {}
set partition_clocks {}
set gate_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # At the top the spare flops leave too: the tree builder joined those of
  # the two side channels in one branch across u_order, where no horizontal
  # track exists.
  if {[string match spare_*_clock_gate [$inst getName]]
      || ($level eq "ha_top" && [string match spare_*_flop [$inst getName]])} {
    set iterm [$inst findITerm CLK]
    lappend sram_clocks $iterm
    $iterm disconnect
    continue
  }

  # At the top each clock gate leaves too and gets a driver of its own on
  # its segment's feed, where it can be padded apart from the segment's
  # flops: riding on a padded segment, the memory data gate's registers
  # were clocked 82 ps after the mean (run R5).
  if {$level eq "ha_top" && [string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    lappend gate_clocks $iterm
    $iterm disconnect
    continue
  }
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      if {[$master getName] in $blocks} {
        lappend partition_clocks $iterm
      } else {
        lappend sram_clocks $iterm
      }
      $iterm disconnect
    }
  }
}

proc add_clock_buffer {name location input} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_buffer]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# A chain of clock buffers along a path of points in database units, at most
# 80 um apart, from the net given; returns the last buffer's net.
proc path_chain {name path input} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / (80.0 * $dbu))))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set remaining [expr {$length * $step / $count}]
    set last [expr {[llength $path] - 2}]
    for {set index 0} {$index <= $last} {incr index} {
      lassign [lindex $path $index] from_x from_y
      lassign [lindex $path $index+1] to_x to_y
      set piece [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      if {$remaining <= $piece || $index == $last} {
        set share [expr {$piece > 0 ? min(1.0, $remaining / $piece) : 1.0}]
        set location [list [expr {round($from_x + ($to_x - $from_x) * $share)}] [expr {round($from_y + ($to_y - $from_y) * $share)}]]
        break
      }
      set remaining [expr {$remaining - $piece}]
    }
    set net [add_clock_buffer ${name}_$step $location $net]
  }
  return $net
}

# At the top, the registers lie in three thin bands around the partitions,
# and u_order leaves no horizontal track between the side channels. One tree
# over the whole outline spread the registers' clock from 238 to 661 ps (run
# R2) and joined the side channels across u_order; two trees, one a side,
# still spread 423 to 662 ps (run R4). So the bands are cut into segments of
# at most 60 um, each with a tap at its registers' middle, fed by a buffer
# chain from a root buffer at the clock port along the north band and down
# the channels beside u_order. The tree builder grows a small tree under each
# tap and under each clock gate; the taps are padded afterwards until every
# segment's mean arrival meets the latest.
set cts_arguments {}
set segment_taps {}
if {$level eq "ha_top"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set order [[$block findInst u_order] getBBox]
  set west_slices [[$block findInst u_slice1] getBBox]
  set east_slices [[$block findInst u_slice3] getBBox]
  set band [expr {([[$block getDieArea] yMax] + [$core yMax]) / 2 - 8 * $dbu}]
  set south_band [expr {([$core yMin] + [$order yMin]) / 2}]
  set west_band [expr {([$core xMin] + [$west_slices xMin]) / 2}]
  set west_gap [expr {[$order xMin] - 6 * $dbu}]
  set east_gap [expr {[$order xMax] + 6 * $dbu}]
  set segment [expr {60.0 * $dbu}]
  set port_net [[$block findBTerm clk] getNet]
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
  set root [add_clock_buffer clk_root [list $port_x $band] $port_net]
  set held {clk_root_buffer}

  # each sink's band and segment
  set segments {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clk_root_buffer"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= [$order yMax]} {
      set key [list north [expr {int(($x - [$core xMin]) / $segment)}]]
    } elseif {$y <= [$order yMin]} {
      set key [list south [expr {int(($x - [$core xMin]) / $segment)}]]
    } elseif {$x <= [$west_slices xMin]} {
      set key [list west [expr {int(($y - [$order yMin]) / $segment)}]]
    } elseif {$x < [$west_slices xMax]} {
      set key [list middle_west [expr {int(($x - [$core xMin]) / $segment)}]]
    } elseif {$x < [$order xMin]} {
      set key [list channel_west [expr {int(($y - [$order yMin]) / $segment)}]]
    } elseif {$x <= [$order xMax]} {
      set key [list [expr {$y > [$order yMax] ? "north" : "south"}] [expr {int(($x - [$core xMin]) / $segment)}]]
    } elseif {$x < [$east_slices xMin]} {
      set key [list channel_east [expr {int(($y - [$order yMin]) / $segment)}]]
    } else {
      set key [list middle_east [expr {int(($x - [$core xMin]) / $segment)}]]
    }
    dict lappend segments $key $iterm
  }

  # a tap at each segment's middle, and its chain from the root
  set clock_nets {}
  dict for {key iterms} $segments {
    lassign $key side index
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set tap_x [expr {round($sum_x / [llength $iterms])}]
    set tap_y [expr {round($sum_y / [llength $iterms])}]
    set start [list $port_x $band]
    switch $side {
      north {
        set path [list $start [list $tap_x $band] [list $tap_x $tap_y]]
      }
      west {
        set path [list $start [list $west_band $band] [list $west_band $tap_y] [list $tap_x $tap_y]]
      }
      default {
        set gap [expr {$tap_x < ([$order xMin] + [$order xMax]) / 2 ? $west_gap : $east_gap}]
        set path [list $start [list $gap $band] [list $gap $tap_y] [list $tap_x $tap_y]]
      }
    }
    set name clk_${side}_$index
    set feed [path_chain ${name}_feed $path $root]
    set tap [add_clock_buffer $name [list $tap_x $tap_y] $feed]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend clock_nets $name
    lappend held ${name}_buffer
    dict set segment_taps $name [llength $iterms]
    puts "clock segment $name: [llength $iterms] sinks"
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  set cts_arguments [list -clk_nets $clock_nets]

  # the tree builder moves a root's driver to the middle of its sinks
  foreach name $held {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# BUFx12 tree over M5 wires. At the top a leaf spans at most 20 um: in the
# 12 um channel beside u_order one leaf of 15 flops ran along the channel and
# its far flops saw 108 ps of clock slew at TT (run R5).
if {$level eq "ha_top"} {
  lappend cts_arguments -sink_clustering_max_diameter 20
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$cts_arguments


# Each segment's tap, and each clock gate at the top, is padded one buffer at
# a time until the mean arrival of its registers is within 10 ps of the
# latest segment's. The padding goes in front of the tap's own buffer, so
# that its tree stays as built.
proc sink_mean {net} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [expr {$count ? $sum / $count : -1}]
}
# Each clock gate hangs on a buffer beside it, fed from the feed of the
# nearest segment tap, ahead of the tap's own buffer and its padding.
set gate_buffers {}
foreach iterm $gate_clocks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set distance 1e12
  dict for {name count} $segment_taps {
    lassign [[$block findInst ${name}_buffer] getLocation] tap_x tap_y
    set here [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    if {$here < $distance} {
      set distance $here
      set best $name
    }
  }
  set feed [[[$block findInst ${best}_buffer] findITerm A] getNet]
  set own [add_clock_buffer clk_[$inst getName]_gate [$inst getLocation] $feed]
  $iterm connect $own
  dict set gate_buffers [$inst getName] clk_[$inst getName]_gate
  puts "[$inst getName] clocked from the feed of $best"
}

if {[dict size $segment_taps]} {
  read_clocked_constraints
  estimate_parasitics -placement
  set means {}
  dict for {name count} $segment_taps {
    dict set means $name [sink_mean [$block findNet $name]]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      dict set means [$inst getName] [sink_mean [[$inst findITerm GCLK] getNet]]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name mean} $means {
    if {$mean < 0} {
      continue
    }
    set inst [$block findInst ${name}_buffer]
    if {[dict exists $gate_buffers $name]} {
      set gated [[[$block findInst $name] findITerm GCLK] getNet]
      set inst [$block findInst [dict get $gate_buffers $name]_buffer]
      set iterm [$inst findITerm A]
    } elseif {$inst eq "NULL"} {
      set inst [$block findInst $name]
      set iterm [$inst findITerm CLK]
      set gated [[$inst findITerm GCLK] getNet]
    } else {
      set iterm [$inst findITerm A]
      set gated [$block findNet $name]
    }
    set pads 0
    while {[sink_mean $gated] < $latest - 10.0} {
      set net [$iterm getNet]
      $iterm disconnect
      incr pads
      $iterm connect [add_clock_buffer ${name}_pad$pads [$inst getLocation] $net]
      estimate_parasitics -placement
      if {$pads > 20} {
        error "$name does not reach $latest ps"
      }
    }
    puts [format "clock segment %s: mean %.1f ps, %d pad buffers, latest %.1f ps" $name [sink_mean $gated] $pads $latest]
  }
}

# Each SRAM and spare clock gate pin joins the leaf net of the nearest flop
# that no clock gate drives, so that it keeps the flops' insertion delay and
# runs free.
proc free_running {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set free {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $free $net]} {
    dict set free $net [free_running $net]
  }
  if {[dict get $free $net]} {
    lappend leaves [list {*}[$inst getLocation] $net]
  }
}

# At the top, the spare clusters within 25 um of a register on clk_csr hang
# on that clock's leaves, so that an ECO in the CSR block finds flops and
# clock gates on its own clock.
proc gate_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set csr_leaves {}
if {$level eq "ha_top"} {
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[string match *csr*gate* [gate_of $net]]} {
      lappend csr_leaves [list {*}[$inst getLocation] $net]
    }
  }
  puts "registers on clk_csr leaves: [llength $csr_leaves]"
}
set groups {}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 1e12
  foreach leaf $leaves {
    lassign $leaf flop_x flop_y net
    set here [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $net
    }
  }
  if {$best eq ""} {
    error "no free-running clock leaf for [[$iterm getInst] getName]"
  }
  foreach leaf $csr_leaves {
    lassign $leaf flop_x flop_y net
    if {[string match spare_* [[$iterm getInst] getName]] && hypot($flop_x - $x, $flop_y - $y) < 25000} {
      set best $net
      break
    }
  }

  # at the top each spare cluster has a buffer of its own: grouped by leaf,
  # one buffer drove clusters 20 um apart at 90 ps of slew (run R5)
  if {$level eq "ha_top" && [regexp {^spare_(\d+)_} [[$iterm getInst] getName] -> cluster]} {
    dict lappend groups [list $best $cluster] $iterm
  } else {
    dict lappend groups [list $best] $iterm
  }
}

# The pins near one leaf get a buffer of their own beside them, driven from
# the net that feeds the leaf's buffer, so that they arrive with that leaf's
# flops without loading its net: hung on the leaf net itself, they pushed
# its flops' clock slew over the limit (run R3).
set macro_buffers 0
dict for {key pins} $groups {
  set leaf [lindex $key 0]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock leaf [$leaf getName] has no driving buffer"
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clk_macro_${macro_buffers}_buffer]
  $buffer setLocation [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clk_macro_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] beside [$leaf getName]"
  }
  incr macro_buffers
}

# Each partition's clock pin gets a chain of its own from a trunk buffer at
# the clock port, along the band and channels in front of it, so that its
# arrival plus the mean arrival of the partition's registers at its slow view
# meets the top's flops' mean arrival. (Run R6 took the view's clock tree
# path, the latest register's: the partitions' registers were then clocked
# 16 to 42 ps before the top's at SS in flat timing.) The chains are padded
# at the pin one buffer at a time, once all of them load the trunk.

proc partition_chain {iterm trunk root_x band} {
  global block
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # In front of the pin, then along that channel to the gap beside the
  # partition that faces the port, then up that gap to the north band.
  set front [expr {$pin_y + 3 * $dbu}]
  set points [list [list $pin_x $front]]
  if {$front < $band - 20 * $dbu} {
    if {$root_x > $pin_x} {
      set gap [expr {[$box xMax] + 6 * $dbu}]
    } else {
      set gap [expr {[$box xMin] - 6 * $dbu}]
    }
    lappend points [list $gap $front] [list $gap $band]
  } else {
    lappend points [list $pin_x $band]
  }

  # buffers spread evenly along the path from the port, at most 80 um apart
  set path [linsert [lreverse $points] 0 [list $root_x $band]]
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / (80.0 * $dbu))))}]
  set net $trunk
  for {set step 1} {$step <= $count} {incr step} {
    set remaining [expr {$length * $step / $count}]
    set last [expr {[llength $path] - 2}]
    for {set index 0} {$index <= $last} {incr index} {
      lassign [lindex $path $index] from_x from_y
      lassign [lindex $path $index+1] to_x to_y
      set piece [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      if {$remaining <= $piece || $index == $last} {
        set share [expr {$piece > 0 ? min(1.0, $remaining / $piece) : 1.0}]
        set location [list [expr {round($from_x + ($to_x - $from_x) * $share)}] [expr {round($from_y + ($to_y - $from_y) * $share)}]]
        break
      }
      set remaining [expr {$remaining - $piece}]
    }
    set net [add_clock_buffer clk_[$inst getName]_$step $location $net]
  }
  $iterm connect $net
  return [list $pin_x $front]
}

if {[llength $partition_clocks]} {
  read_clocked_constraints
  estimate_parasitics -placement

  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set root_net [[$block findBTerm clk] getNet]
  lassign [[lindex [$root_net getBTerms] 0] getFirstPinLocation] found root_x root_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {([[$block getDieArea] yMax] + [[$block getCoreArea] yMax]) / 2 - 8 * $dbu}]
  set trunk [add_clock_buffer clk_partitions [list $root_x $band] $root_net]

  set fronts {}
  set targets {}
  foreach iterm $partition_clocks {
    set inst [$iterm getInst]
    set view [open [file dirname $build]/views/[[$inst getMaster] getName]_slow.clock]
    set insertion [string trim [read $view]]
    close $view
    if {![string is double -strict $insertion]} {
      error "[$inst getName]: no mean clock arrival in its slow view"
    }
    dict set targets $iterm [expr {$flop_mean - $insertion}]
    dict set fronts $iterm [partition_chain $iterm $trunk $root_x $band]
  }

  # pad at each pin until its arrival reaches the target
  estimate_parasitics -placement
  foreach iterm $partition_clocks {
    set name [[$iterm getInst] getName]
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set target [dict get $targets $iterm]
    set pads 0
    while {[get_property $pin arrival_max_rise] < $target - 10.0} {
      set net [$iterm getNet]
      $iterm disconnect
      incr pads
      $iterm connect [add_clock_buffer clk_${name}_pad$pads [dict get $fronts $iterm] $net]
      estimate_parasitics -placement
      if {$pads > 20} {
        error "$name clock chain does not reach $target ps"
      }
    }
    puts [format "%s clock: flops %.1f, pin target %.1f, %d pad buffers" $name $flop_mean $target $pads]
  }
}

# tree buffers legalized
if {$level eq "ha_top"} {
  foreach name $held {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
detailed_placement

# Once the tree is legalized, no tree net of the top may join the two side
# channels across u_order.
if {$level eq "ha_top"} {
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sides {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$y > [$order yMin] && $y < [$order yMax]} {
        if {$x < [$order xMin]} {
          dict set sides west 1
        } elseif {$x > [$order xMax]} {
          dict set sides east 1
        }
      }
    }
    if {[dict size $sides] == 2} {
      lappend crossing [$net getName]
    }
  }
  if {[llength $crossing]} {
    write_db $build/4_1_cts_failed.odb
    error "clock nets across u_order: $crossing"
  }
}

# Port budgets count from the mean clock arrival, which exists only now: the
# constraints are read again with the tree before any repair.
read_clocked_constraints
estimate_parasitics -placement
foreach iterm $partition_clocks {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%s arrival %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Setup, then hold with a margin for the flat timing of the whole agent. Hold
# repair keeps 20 ps of setup, since its delay cells on port paths lost that
# much once routed.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -sequence $setup_sequence -max_passes 50
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
write_db $build/4_1_cts.odb
