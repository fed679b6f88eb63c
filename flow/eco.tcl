source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl
set step $env(ECO_STEP)

# ECO on the routed database, before fill. The extract session writes the
# routed nets' parasitics, since extraction drops the router's patches from
# the database that it runs on. At the top, a reroute session then repairs
# slew and capacitance on those parasitics and routes again, in one router
# session, the nets that repair splits and those left shorted at a partition
# edge; their parasitics are extracted once more. The repair session chooses
# Vt swaps of cells on failing setup paths; where a level asks for it, the
# SRAM clock buffers first move under a strap pair (IR drop), and the moved
# cells' and swapped cells' nets are routed again there. The apply session
# makes swaps alone on the routed database: a swap keeps each cell's
# footprint and pins, so every wire stays.
# Centre x, in database units, of each pair of core straps on M5 (a VDD strap
# beside a VSS one) that crosses height y.
proc strap_pairs_at {block y} {
  set centres {}
  foreach net_name {VDD VSS} {
    set xs {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$box yMin] <= $y && [$box yMax] >= $y} {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    dict set centres $net_name [lsort -integer -unique $xs]
  }
  set pairs {}
  foreach vdd [dict get $centres VDD] {
    foreach vss [dict get $centres VSS] {
      if {abs($vdd - $vss) < 500} {
        lappend pairs [expr {($vdd + $vss) / 2}]
      }
    }
  }
  return $pairs
}

# Moves each buffer that drives an SRAM's clock pin (the tree's clk_macro_N
# buffers whose net reaches a macro) so that its centre stands under the
# nearest strap pair on its own row. Cells within 10 um along the row and one
# row either side may make room; every other cell is locked. Returns the
# cells that moved.
proc move_macro_clock_buffers_to_straps {block report} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match clk_macro_*_buffer [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
            lappend buffers $inst
            break
          }
        }
      }
    }
  }
  set buffers [lsort -unique $buffers]

  set before {}
  set status {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    dict set status [$inst getName] [$inst getPlacementStatus]
  }

  # cells that no legalisation moves (tap cells), and the buffers' targets
  set fixed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED COVER} && [[$inst getMaster] getType] ne "BLOCK"} {
      set other [$inst getBBox]
      lappend fixed_boxes [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
    }
  }

  set channel [open $report a]
  set targets {}
  foreach inst $buffers {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set row ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] <= $y_mid && [$row_box yMax] >= $y_mid
          && [$row_box xMin] <= $centre && [$row_box xMax] >= $centre} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      error "ECO: no row under [$inst getName]"
    }
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set best ""
    foreach pair [strap_pairs_at $block $y_mid] {
      set x [expr {[$row_box xMin] + round(($pair - $width / 2.0 - [$row_box xMin]) / double($site)) * $site}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      set blocked 0
      foreach fixed $fixed_boxes {
        if {[lindex $fixed 0] < $x + $width && [lindex $fixed 2] > $x
            && [lindex $fixed 1] < [$box yMax] && [lindex $fixed 3] > [$box yMin]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      if {$best eq "" || abs($x + $width / 2 - $centre) < abs($best + $width / 2 - $centre)} {
        set best $x
      }
    }
    if {$best eq ""} {
      error "ECO: no strap pair over the row of [$inst getName]"
    }
    lappend targets [list $inst $best [$box yMin] [$row_box yMin] [$row_box yMax]]
    lappend fixed_boxes [list $best [$box yMin] [expr {$best + $width}] [$box yMax]]
    puts $channel [format "strap move: %s from x %.3f to %.3f, y %.3f" [$inst getName] \
      [expr {[$box xMin] / 1000.0}] [expr {$best / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
  close $channel

  # every cell outside the windows is locked; the buffers stand fixed
  set free {}
  foreach target $targets {
    lassign $target inst x y row_low row_high
    set height [expr {$row_high - $row_low}]
    lassign [list [expr {$x - 10000}] [expr {$row_low - $height}] \
      [expr {$x + 10000}] [expr {$row_high + $height}]] x_low y_low x_high y_high
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] > $x_low && [$other_box xMin] < $x_high
          && [$other_box yMax] > $y_low && [$other_box yMin] < $y_high} {
        dict set free [$other getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus [expr {[dict exists $free [$inst getName]] ? "PLACED" : "LOCKED"}]
    }
  }
  foreach target $targets {
    lassign $target inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }

  # the moved cells' nets lose their wires, and are routed again
  set moved {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
      lappend moved $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set channel [open $report a]
  puts $channel "strap move: [llength $moved] cells moved, [dict size $nets] nets to route again"
  close $channel
  return $moved
}

# the top's database routed again, where the reroute session wrote one, else
# the detailed route
set routed $build/5_2_route.odb
if {[file exists $build/5_3_rerouted.odb]} {
  set routed $build/5_3_rerouted.odb
}

proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    foreach side {xMin yMin xMax yMax} {
      if {[[$mterm getBBox] $side] != [[$other getBBox] $side]} {
        return 0
      }
    }
  }
  return 1
}

if {$step eq "extract"} {
  read_db $routed
  read_clocked_constraints
  set_kit_cut_resistance
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_eco.spef
} elseif {$step eq "reroute"} {
  # The top's nets that need a new route, in one router session, since each
  # route on the routed top walks the whole die in its first pass (19 minutes
  # to 40% in run R7). The detailed route can leave a net whose step from an
  # M7 track over a partition down to M6 lands in the partition's obstruction
  # at its east or west edge (run R6: three shorts at u_slice0, R7: net1532
  # at u_slice1, each kept through 40 passes); such a net loses its wire, and
  # the global router, which sees the SoC ring's M7 obstructions, guides it
  # off M7. Slew and capacitance are repaired on the extracted parasitics
  # (run R7: two branch buffers' inputs at 415 and 391 ps after a 212 um
  # detour through the north band and a channel), with new buffers legalized
  # among locked cells. Vt swaps are chosen afterwards, on this database's
  # own parasitics, and made without a router.
  read_db $build/5_2_route.odb
  read_clocked_constraints
  set_parasitic_estimates
  set_backend_dont_use
  foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco.spef
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set report $build/5_3_eco.rpt
  set channel [open $report w]
  puts $channel [format "before reroute: setup %.1f ps at slow, hold %.1f ps at fast" \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
  close $channel

  # the detailed route's markers within 1 um of a partition's east or west edge
  set channel [open $build/5_2_route_drc.rpt]
  set text [read $channel]
  close $channel
  set markers [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  set total [regexp -all {violation type:} $text]
  if {[llength $markers] != 8 * $total} {
    error "ECO: read [expr {[llength $markers] / 8}] of $total markers in 5_2_route_drc.rpt"
  }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend partitions $inst
    }
  }
  set edge_nets {}
  set other 0
  foreach {whole type sources x1 y1 x2 y2 layer} $markers {
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] left bottom right top
    set at_edge 0
    foreach inst $partitions {
      set bound [$inst getBBox]
      if {$top < [$bound yMin] || $bottom > [$bound yMax]} {
        continue
      }
      foreach x [list [$bound xMin] [$bound xMax]] {
        if {abs($left - $x) <= $dbu || abs($right - $x) <= $dbu} {
          set at_edge 1
        }
      }
    }
    if {!$at_edge} {
      incr other
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set edge_nets $name $net
      }
    }
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
  }

  # the router's callbacks mark every net that changes from here on
  global_route -start_incremental
  dict for {name net} $edge_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  repair_design
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [$inst getMaster]} {
      lappend added $inst
    }
  }
  if {[llength $added]} {
    set free {}
    foreach inst $added {
      dict set free [$inst getName] 1
    }
    set status {}
    foreach inst [$block getInsts] {
      if {![dict exists $free [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
      }
    }
    detailed_placement
    dict for {name placement} $status {
      [$block findInst $name] setPlacementStatus $placement
    }
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  set channel [open $report a]
  puts $channel "detailed route markers: $total, [dict size $edge_nets] nets at partition edges\
    ([join [dict keys $edge_nets] { }]), $other markers elsewhere"
  puts $channel "slew repair: [llength $added] cells added or resized"
  close $channel
  if {![dict size $edge_nets] && ![llength $added]} {
    exit
  }

  global_route -end_incremental -congestion_report_file $build/5_3_reroute_congestion.rpt
  set_routing_layers -signal M2-$top_layer
  if {[info exists route_threads]} {
    set_thread_count $route_threads
  }
  detailed_route -output_drc $build/5_3_reroute_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "ECO: unrouted nets remain"
  }
  set channel [open $build/5_3_reroute_drc.rpt]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  set channel [open $report a]
  puts $channel "reroute: $markers router markers left"
  close $channel
  write_db $build/5_3_rerouted.odb
} elseif {$step eq "apply"} {
  # Swaps alone: the repair session only chose them, since the router's
  # callbacks there drop the swapped cells' wires. Here they are made on the
  # routed database itself, with no router loaded, so every wire stays: a Vt
  # swap keeps the footprint and the pins. After the repair session has
  # routed moved cells again, it has written the database itself.
  if {![file exists $build/5_3_eco.odb]} {
    read_db $routed
    set channel [open $build/5_3_eco_swaps.txt]
    set count 0
    foreach line [split [string trim [read $channel]] \n] {
      if {$line eq ""} {
        continue
      }
      lassign $line name master
      set inst [[ord::get_db_block] findInst $name]
      set new [[ord::get_db] findMaster $master]
      if {$inst eq "NULL" || $new eq "NULL"} {
        error "ECO: cannot swap $name to $master"
      }
      $inst swapMaster $new
      incr count
    }
    close $channel
    set channel [open $build/5_3_eco.rpt a]
    puts $channel "applied: $count swaps on the routed database, every wire kept"
    close $channel
    write_db $build/5_3_eco.odb
  }
} else {
  file delete -force $build/5_3_eco.odb
  read_db $routed
  read_clocked_constraints
  set_parasitic_estimates
  set_backend_dont_use
  foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco.spef
  }
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # at the top the reroute session began the report
  set report $build/5_3_eco.rpt
  set channel [open $report [expr {$level eq "ha_top" ? "a" : "w"}]]
  puts $channel [format "before: setup %.1f ps at slow, hold %.1f ps at slow, %.1f ps at fast" \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
  close $channel

  # The global router's callbacks must be set up before any cell moves or
  # changes its master; they mark the cells' nets for routing again.
  set ::incremental 0
  proc start_incremental {} {
    if {!$::incremental} {
      global_route -start_incremental
      set ::incremental 1
    }
  }

  # IR drop: the buffers that drive SRAM clock pins switch the macros' clock
  # load, the largest current of any cell. In u_order's run R4 one of them sat
  # 3 um from the only core strap that fed its row's rails (the next one falls
  # in the macro's halo) and dropped 0.64% against 0.6%. With eco_strap_buffers
  # set in a level's settings, each such buffer moves along its row until it
  # stands under the nearest strap pair, and its neighbours make room. Only the
  # cells that moved have their nets routed again.
  set moved {}
  if {[info exists eco_strap_buffers] && $eco_strap_buffers} {
    start_incremental
    set moved [move_macro_clock_buffers_to_straps $block $report]
  }

  # Flat timing of run R7 read the top's repeated wires into the slices
  # 20 ps worse at SS than the top's own timing through the slices' views
  # (u_intake into u_slice2, -14.9 ps flat against +5.1 ps here), so the
  # top's swaps aim at 25 ps.
  #
  # The global router's database callbacks, which every swap calls, need the
  # router set up, and they drop the wires of the swapped cells' nets, which
  # are routed again below (52 nets were left open on u_order without that).
  # The swap move also takes a hold buffer (HB4xp67) for a fast plain buffer
  # of the same footprint, which broke hold by 27 ps on u_order's SRAM write
  # data (run R4), so hold buffers are held for the repair.
  set setup_margin 5
  set threshold 0
  if {$level eq "ha_top"} {
    set setup_margin 25
    set threshold 25
  }
  set repaired [expr {[sta::worst_slack -max -scene slow] < $threshold}]
  if {$repaired} {
    set held {}
    foreach inst [$block getInsts] {
      if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    start_incremental
    repair_timing -setup -sequence "vt_swap" -max_passes 50 -setup_margin $setup_margin
    foreach inst $held {
      $inst setDoNotTouch 0
    }
  }

  # The swap move can also change a cell's size (run R7: wire1670 from
  # BUFx4f to BUFx12f), whose pins then miss the routed wires and leave the
  # net open. Such swaps are taken back.
  set swapped {}
  foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    if {[[$inst getMaster] getName] eq $before} {
      continue
    }
    set old [[ord::get_db] findMaster $before]
    if {[same_footprint $old [$inst getMaster]]} {
      lappend swapped [list $inst $before [[$inst getMaster] getName]]
    } else {
      set channel [open $report a]
      puts $channel "taken back, another footprint: [$inst getName] $before -> [[$inst getMaster] getName]"
      close $channel
      $inst swapMaster $old
    }
  }

  # A faster cell also shortens the hold paths through it: a swap that
  # leaves a hold miss at either corner is taken back.
  set hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  set channel [open $report a]
  puts $channel [format "swapped: setup %.1f ps at slow, hold %.1f ps, %d cells" \
    [sta::worst_slack -max -scene slow] $hold [llength $swapped]]
  close $channel
  if {$hold < 0} {
    report_checks -path_delay min -scene fast -digits 1 >> $report
    foreach swap $swapped {
      lassign $swap inst before after
      $inst swapMaster [[ord::get_db] findMaster $before]
    }
    set swapped {}
  }

  # the swaps, for the apply session
  set channel [open $build/5_3_eco_swaps.txt w]
  foreach swap $swapped {
    lassign $swap inst before after
    puts $channel [list [$inst getName] $after]
  }
  close $channel

  # Moved cells are routed again here, and every swapped cell's nets with
  # them. Swaps alone are made by the apply session: the top's routing again
  # after 19 swaps had 469 markers after its first pass and stopped with
  # DRT-1231 on a swapped flop's scan enable pin (run R5).
  # The router can stop with DRT-1231 at a pin that no access point reaches
  # any more, on a net that the moves did not touch (run R15: the scan
  # enable pin of a u_order skid flop beside the moved SRAM clock buffers).
  # That net is listed and the session fails; make runs it again, and the
  # listed nets lose their wires here, to be routed again with the moved
  # cells' nets.
  if {[llength $moved]} {
    if {[file exists $build/5_3_repair_retry.txt]} {
      set channel [open $build/5_3_repair_retry.txt]
      set retry [lsort -unique [split [string trim [read $channel]] \n]]
      close $channel
      set channel [open $report a]
      foreach name $retry {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "ECO: no net $name to route again"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts $channel "reroute: $name routed again after DRT-1231 in an earlier session"
      }
      close $channel
    }
    global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt
    set_routing_layers -signal M2-$top_layer
    if {$level eq "ha_top" && [info exists route_threads]} {
      set_thread_count $route_threads
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
      if {![llength $pins]} {
        error $message
      }
      set retry [open $build/5_3_repair_retry.txt a]
      set channel [open $report a]
      foreach {match pin} $pins {
        set slash [string last / $pin]
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
          error "ECO: no instance for the pin $pin that the router could not reach"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts $retry [$net getName]
        puts $channel "reroute: DRT-1231 at $pin, its net [$net getName] to be routed again in a new session"
      }
      close $retry
      close $channel
      error "ECO: DRT-1231, the session is run again"
    }
    if {![design_is_routed]} {
      error "ECO: unrouted nets remain"
    }
  }

  set channel [open $report a]
  puts $channel [format "after: setup %.1f ps at slow, hold %.1f ps at slow, %.1f ps at fast, %d cells swapped" \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast] [llength $swapped]]
  foreach swap $swapped {
    lassign $swap inst before after
    puts $channel "[$inst getName] $before -> $after"
  }
  close $channel
  if {[llength $moved]} {
    write_db $build/5_3_eco.odb
  }
}
