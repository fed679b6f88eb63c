source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl
source $project/flow/a1_markers.tcl
set step $env(ECO_STEP)
set a0 $env(A0_DIR)
set route_mode [expr {[info exists env(A1_ROUTE)] ? $env(A1_ROUTE) : "held"}]

# The router moves regular wires that it was not asked to touch, so the
# changed nets are routed in a scratch session read from the DEF, with the
# other nets held there as special wiring, and spliced into the patched DEF
# (route mode "held"). At the top, that scratch route left markers in the
# dense CSR block twice (run R9: 97 after 8 passes on a 105 x 78 um window;
# run R10: 306 after 20 passes on a 47 x 37 um window), since no held wire
# may give way to a new pin. There the route mode is "incremental": the
# edits are made in the routed A0 database itself inside an incremental
# global route, and the detailed router may move other wires as an ECO
# round does. The respin stays metal-only: no instance moves and no layer
# below M1 changes, which the XOR of the base layers and the [frozen] check
# read.

# routed nets of the A0 level, its cells, and the slack and arrival of each
# net's driver at the slow corner
if {$step eq "dump"} {
  read_db $a0/6_final.odb
  read_clocked_constraints
  foreach corner $corners {
    read_spef -corner $corner $a0/6_final.spef
  }
  write_verilog -remove_cells {FILLER* TAPCELL*} $build/a0_netlist.v

  set block [ord::get_db_block]
  set channel [open $build/a0_cells.tsv w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [$master getName] $x $y [$master getWidth] [$master getHeight]] \t]
  }
  close $channel

  set channel [open $build/a0_slack.tsv w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
          puts $channel "[$net getName]\t[get_property $pin slack_max]\t$arrival"
        }
      }
    }
  }
  close $channel
}

# The connections of the patch, and the touched nets' wires removed. Names
# come from the Verilog netlist, where odb keeps brackets escaped.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# The patch's connections on the loaded database: the changed nets, the nets
# that lost a pin, and the pins that each net gained.
proc apply_patch_edits {} {
  global build
  set block [ord::get_db_block]
  set changed {}
  set lost {}
  set gained {}
  set channel [open $build/patch_edits.txt]
  set edits [split [string trim [read $channel]] \n]
  close $channel
  foreach edit $edits {
    set words [split $edit]
    if {[lindex $words 0] eq "net"} {
      odb::dbNet_create $block [lindex $words 1]
      continue
    }
    lassign $words kind name pin net_name
    set inst [find_object Inst $name]
    set net [find_object Net $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "A1 ECO: cannot connect $name/$pin to $net_name"
    }
    if {![string match spare_* $name] && [[$inst getMaster] getType] ne "CORE"} {
      error "A1 ECO: $name is no standard cell"
    }

    # spares and the kept select are do-not-touch, which odb enforces on connect
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set changed [[$iterm getNet] getName] 1
      dict set lost [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
    dict lappend gained [$net getName] [list $name $pin]
    $inst setDoNotTouch $kept
  }
  return [list $changed $lost $gained [llength $edits]]
}

if {$step eq "edit"} {
  read_db $a0/6_final.odb
  set block [ord::get_db_block]
  lassign [apply_patch_edits] changed lost gained edit_count

  # With branches, a routed A0 net that only gains pins keeps its wiring and
  # only a branch to the new pins is routed, since the A0 route of a net among
  # held neighbors is hard to find again. A net that loses a pin, and every
  # new net, is routed again whole.
  set branches [expr {[info exists env(A1_BRANCHES)] && $env(A1_BRANCHES)}]
  set whole [open $build/a1_changed_nets.txt w]
  set tapped [open $build/a1_tapped_nets.txt w]
  set kept_nets 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$branches && [$net getWire] ne "NULL" && ![dict exists $lost $name]} {
      foreach item [dict get $gained $name] {
        puts $tapped "$name [join $item]"
      }
      incr kept_nets
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $whole $name
  }
  close $whole
  close $tapped
  puts "A1 ECO: $edit_count edits, [dict size $changed] nets changed,\
    [expr {[dict size $changed] - $kept_nets}] to route whole, $kept_nets to keep with a branch to their new pins"
  # A DEF carries no core area: the final step takes A0's back from here,
  # since the top's rows end short of it (run R11: 424.980 against 424.998 um)
  set core [$block getCoreArea]
  set channel [open $build/a0_core.txt w]
  puts $channel [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  close $channel
  write_db $build/6_1_edit.odb
  write_def $build/6_1_edit.def
}

# Shapes of a routed net: a layer or via, its box and, for a via, its origin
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

# Patches of the routed nets (DEF RECT), which the wire path iterator leaves out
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
      dict lappend patches $net [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
    }
  }
  close $channel
  return $patches
}

# Pins over the Liberty slew limit on the routed level, extracted as the
# final step extracts: a list of pin, slew and limit in ps, from the
# timer's report, which is kept as REPORT. A line of the report's table that
# does not read stops the stage.
proc a1_slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set table 0
  foreach line $lines {
    if {[regexp {^-+$} [string trim $line]]} {
      set table 1
      continue
    }
    if {[string trim $line] eq "" || [regexp {^max slew|^Pin } [string trim $line]]} {
      set table 0
      continue
    }
    if {!$table} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} [string trim $line] -> pin limit slew slack]} {
      error "A1 ECO: unread line in the slew report $report: $line"
    }
    lappend found [list $pin $slew $limit]
  }
  return [lsort -unique $found]
}

# After a slew miss of the incremental route: each spare that drives a patch
# net (one of CHANGED) over the limit is given up for the next attempt, and
# each A0 net over it, which the route moved, is listed to be routed again
# whole, as after DRT-1231. The stage then stops.
proc a1_slew_remedy {over changed} {
  global build
  set avoided {}
  set listed {}
  foreach item $over {
    lassign $item pin slew limit
    puts "A1 ECO: slew $slew ps at $pin (limit $limit ps)"
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    set inst [find_object Inst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "A1 ECO: no instance for the pin $pin over the slew limit"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[dict exists $changed [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
          dict set avoided [[$iterm getInst] getName] 1
        }
      }
    } else {
      dict set listed [$net getName] 1
    }
  }
  set channel [open $build/avoid_spares.txt a]
  foreach name [dict keys $avoided] {
    puts $channel $name
  }
  close $channel
  set channel [open $build/a1_reroute_extra.txt a]
  foreach name [dict keys $listed] {
    puts $channel $name
  }
  close $channel
  error "A1 ECO: [llength $over] pins over the slew limit after the route; spares given up: [dict keys $avoided];\
    A0 nets to route again: [dict keys $listed]"
}

# Incremental route in the A0 database: the patch's nets lose their wires
# inside an incremental global route, so that the global router guides
# them again, and the detailed router starts from every other net's A0
# wiring. A stop with DRT-1231 on a pin that the patch did not touch lists
# that pin's net (as the A0 top's ECO reroute does, flow/ha_top/eco_reroute.tcl),
# and the next attempt routes it again too.
if {$step eq "route" && $route_mode eq "incremental"} {
  read_db $a0/6_final.odb
  read_clocked_constraints
  set_parasitic_estimates
  set_backend_dont_use
  set block [ord::get_db_block]
  set extra {}
  if {[file exists $build/a1_reroute_extra.txt]} {
    set channel [open $build/a1_reroute_extra.txt]
    set extra [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
  }
  global_route -start_incremental
  lassign [apply_patch_edits] changed lost gained edit_count
  set destroyed 0
  foreach name [concat [dict keys $changed] $extra] {
    if {$name eq ""} {
      continue
    }
    set net [find_object Net $name]
    if {$net eq "NULL"} {
      error "A1 ECO: no net $name to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "A1 ECO: incremental route of [dict size $changed] changed nets and [llength $extra] listed after\
    DRT-1231, $destroyed wires removed, at [clock format [clock seconds] -format %T]"
  global_route -end_incremental -congestion_report_file $build/6_2_congestion.rpt
  set_routing_layers -signal M2-$top_layer
  puts "A1 ECO: global route done at [clock format [clock seconds] -format %T]"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/6_2_route_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error $message
    }
    set channel [open $build/a1_reroute_extra.txt a]
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [find_object Inst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "A1 ECO: no instance for the pin $pin that the router could not reach"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts $channel [$net getName]
      puts "A1 ECO: DRT-1231 at $pin, its net [$net getName] to be routed again in the next attempt"
    }
    close $channel
    error "A1 ECO: DRT-1231, the route is tried again"
  }
  puts "A1 ECO: detailed route done at [clock format [clock seconds] -format %T]"
  if {![design_is_routed]} {
    error "A1 ECO: unrouted nets remain"
  }
  set markers [a1_read_markers $build/6_2_route_drc.rpt]
  if {[llength $markers]} {
    foreach item [lrange $markers 0 19] {
      puts "A1 ECO marker: $item"
    }
    error "A1 ECO: [llength $markers] DRC markers left after the incremental route"
  }
  set channel [open $build/a1_branch_nets.txt w]
  close $channel

  # The routed DEF is written ahead of extraction, which drops the router's
  # patches, and takes its final name only when no pin is over the slew
  # limit at any corner, extracted with the kit's cut resistances as the
  # final step does. On a miss, a spare that drives a patch net over the limit is
  # given up for the next attempt, and an A0 net over it (moved by this
  # route) is listed to be routed again whole, as after DRT-1231.
  write_def $build/6_2_route_try.def
  set_kit_cut_resistance
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_2_route.spef
  foreach corner $corners {
    read_spef -corner $corner $build/6_2_route.spef
  }
  set over [a1_slew_violators $build/6_2_route_slew.rpt]
  if {[llength $over]} {
    a1_slew_remedy $over $changed
  }
  puts "A1 ECO: no pin over the slew limit at [join $corners {, }], with the kit's cut resistances"
  file rename -force $build/6_2_route_try.def $build/6_2_route.def
}

# Scratch session: every routed net but the changed ones becomes special
# wiring with its shapes as they are, so the router sees them as fixed.
if {$step eq "route" && $route_mode eq "held"} {
  read_physical_views
  read_def $build/6_1_edit.def
  set block [ord::get_db_block]
  set channel [open $build/a1_changed_nets.txt]
  set changed [split [string trim [read $channel]] \n]
  close $channel
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  # Branches of the kept nets. The new pins of a kept net move to a branch
  # net in this session, whose block pin is drawn over one straight wire of
  # the kept net, and the router reaches that pin like any other. The rest of
  # the kept net is held, and the splice adds the branch to its wiring.
  set tapped {}
  set channel [open $build/a1_tapped_nets.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
      lassign [split $line] name inst_name pin
      dict lappend tapped $name [list $inst_name $pin]
    }
  }
  close $channel

  # A tap on M2 or M3 lies among the cells' pin access, so a tap higher up is
  # preferred unless it is that much farther away.
  set tap_penalty [dict create 2 [expr {6 * $dbu}] 3 [expr {3 * $dbu}]]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set taps {}
  set branch_of {}
  set window {}
  set channel [open $build/a1_branch_nets.txt w]
  foreach name [dict keys $tapped] {
    set net [$block findNet $name]
    set x 0
    set y 0
    foreach item [dict get $tapped $name] {
      set box [[find_object Inst [lindex $item 0]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength [dict get $tapped $name]]}]
    set y [expr {$y / [llength [dict get $tapped $name]]}]

    set best {}
    foreach least {0.3 0.15} {
      foreach item [wire_shapes [$net getWire]] {
        if {[llength $item] != 5} {
          continue
        }
        lassign $item layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
        if {$level < 2 || $level >= $top_level} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set length [expr {$x2 - $x1}]
          set across [expr {$y2 - $y1}]
        } else {
          set length [expr {$y2 - $y1}]
          set across [expr {$x2 - $x1}]
        }
        if {$across != [$layer getWidth] || $length < $least * $dbu} {
          continue
        }
        set cost [expr {abs(($x1 + $x2) / 2.0 - $x) + abs(($y1 + $y2) / 2.0 - $y)}]
        if {[dict exists $tap_penalty $level]} {
          set cost [expr {$cost + [dict get $tap_penalty $level]}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $item]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      error "A1 ECO: kept net $name has no straight wire on M2 to M[expr {$top_level - 1}] to tap"
    }
    set tap [lindex $best 1]
    lassign $tap layer x1 y1 x2 y2

    set branch_name "a1_branch_[dict size $taps]"
    set branch [odb::dbNet_create $block $branch_name]
    foreach item [dict get $tapped $name] {
      lassign $item inst_name pin
      set inst [find_object Inst $inst_name]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $branch
      $inst setDoNotTouch $kept
    }
    set bterm [odb::dbBTerm_create $branch $branch_name]
    $bterm setSigType SIGNAL
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    dict set taps $name $tap
    lappend changed $branch_name
    lappend window [list $x1 $y1 $x2 $y2]
    puts $channel "$branch_name $name"
    dict set branch_of $branch_name $name
    puts [format "A1 ECO: %s taps %s on %s at %.3f %.3f %.3f %.3f um for %d pins" $branch_name $name \
      [$layer getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
      [expr {$y2 / double($dbu)}] [llength [dict get $tapped $name]]]
  }
  close $channel

  # The window that the changed nets' pins span, with a margin. Held nets
  # outside it lose their wiring in this session only, since the router
  # reads every held shape again on each pass.
  set margin [expr {8 * $dbu}]
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set die [$block getDieArea]
  set x_low [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $window {lindex $box 0}]] - $margin)}]
  set y_low [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $window {lindex $box 1}]] - $margin)}]
  set x_high [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $window {lindex $box 2}]] + $margin)}]
  set y_high [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $window {lindex $box 3}]] + $margin)}]

  set patches [wire_patches $build/6_1_edit.def]
  set held 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed} {
      continue
    }
    set shapes [wire_shapes $wire]
    if {[dict exists $taps [$net getName]]} {
      set shapes [lsearch -all -inline -exact -not $shapes [dict get $taps [$net getName]]]
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        if {[$tech findLayer $layer] eq "NULL"} {
          error "A1 ECO: patch of [$net getName] on unknown layer $layer"
        }
        lappend shapes [list [$tech findLayer $layer] $x1 $y1 $x2 $y2]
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
    # The router extends the ends of a special wire of shape NONE by half its
    # width, which hid the held wires' true corners (a 19.7 nm corner on M3
    # read as an 18 nm side). Any other shape keeps the box as drawn.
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
  puts [format "A1 ECO: window %.1f %.1f %.1f %.1f um, %d nets held in it as special wiring, %d to route (%d of them branches), at %s" \
    [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}] \
    $held [llength $changed] [dict size $taps] [clock format [clock seconds] -format %T]]

  # Each router pass over the held wiring takes one to three minutes on the
  # slice, so the passes are bounded; what the last pass leaves stands in the
  # DRC report and fails the stage.
  set route_iterations [expr {[info exists env(ROUTE_ITERATIONS)] ? $env(ROUTE_ITERATIONS) : 20}]

  set_routing_layers -signal M2-$top_layer
  global_route -congestion_report_file $build/6_2_congestion.rpt
  puts "A1 ECO: global route done at [clock format [clock seconds] -format %T]"
  detailed_route -output_drc $build/6_2_route_drc.rpt -verbose 1 -droute_end_iter $route_iterations
  puts "A1 ECO: detailed route done at [clock format [clock seconds] -format %T]"
  # The routed DEF takes its final name only when the route is clean, so that
  # make never splices a route that failed.
  write_def $build/6_2_route_try.def
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach item [wire_shapes $wire] {
      lassign $item object x1 y1 x2 y2
      if {$x1 < $x_low || $x2 > $x_high || $y1 < $y_low || $y2 > $y_high} {
        error "A1 ECO: net $name was routed outside the window of held wiring"
      }
    }
  }
  # A marker whose two sources are a branch and the net it taps is a join:
  # in this session they are two nets, and the splice makes them one, so it
  # is no fault here, and sign-off DRC reads the spliced layout. Any other
  # marker fails the stage. A marker that the passes leave on a spare's pin
  # is given up with that spare: it is listed for the next patch, which
  # takes another one.
  lassign [a1_split_joins [a1_read_markers $build/6_2_route_drc.rpt] $branch_of] joins faults
  puts "A1 ECO: [llength $joins] markers between a branch and the net it taps, [llength $faults] others"
  if {[llength $faults]} {
    set avoided {}
    foreach item $faults {
      lassign $item type names layer x1 y1 x2 y2
      foreach name $changed {
        foreach iterm [[$block findNet $name] getITerms] {
          set inst [$iterm getInst]
          set box [$inst getBBox]
          if {[string match spare_* [$inst getName]] && [$box xMin] <= $x2 * $dbu && [$box xMax] >= $x1 * $dbu
              && [$box yMin] <= $y2 * $dbu && [$box yMax] >= $y1 * $dbu} {
            dict set avoided [$inst getName] 1
          }
        }
      }
    }
    set channel [open $build/avoid_spares.txt a]
    foreach name [dict keys $avoided] {
      puts $channel $name
    }
    close $channel
    error "A1 ECO: [llength $faults] DRC markers left after $route_iterations router passes\
      (and [llength $joins] joins), spares given up: [dict keys $avoided]"
  }
  file rename -force $build/6_2_route_try.def $build/6_2_route.def
}

# The A1 database from the spliced DEF, its parasitics and timing. A DEF
# carries no do-not-touch marks: the spares and the kept select get theirs
# back as the A0 flow set them.
if {$step eq "final"} {
  read_physical_views
  read_def $build/6_final.def
  set block [ord::get_db_block]
  set channel [open $build/a0_core.txt]
  set core [odb::Rect]
  $core init {*}[string trim [read $channel]]
  close $channel
  $block setCoreArea $core
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match spare_* $name] && ![string match *_flop $name] && ![string match *_clock_gate $name])
        || [string match *u_ao22 $name]} {
      $inst setDoNotTouch 1
    }
  }
  write_db $build/6_final.odb
  read_clocked_constraints
  set_kit_cut_resistance
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final.spef
  foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
  }
  report_stage 6_final
  # the held route's levels get their first slew reading here; it stops the
  # stage, since the held route has no attempt left to give a spare up in
  set over [a1_slew_violators $build/6_final_slew.rpt]
  foreach item $over {
    puts "A1 ECO: slew [lindex $item 1] ps at [lindex $item 0] (limit [lindex $item 2] ps)"
  }
  if {[llength $over]} {
    error "A1 ECO: [llength $over] pins over the slew limit on the final A1 database"
  }
}

# The route stage's slew reading on a level's final A1 database alone
# (make slew-a1-LEVEL): it stops on any pin over the limit. Run R12's A1
# top, routed before the reading existed, is the case that must stop it.
if {$step eq "slew"} {
  read_db $build/6_final.odb
  read_clocked_constraints
  set_kit_cut_resistance
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/a1_slew.spef
  foreach corner $corners {
    read_spef -corner $corner $build/a1_slew.spef
  }
  set over [a1_slew_violators $build/a1_slew.rpt]
  foreach item $over {
    puts "A1 ECO: slew [lindex $item 1] ps at [lindex $item 0] (limit [lindex $item 2] ps)"
  }
  if {[llength $over]} {
    error "A1 ECO: [llength $over] pins over the slew limit"
  }
  puts "A1 ECO: no pin over the slew limit at [join $corners {, }], with the kit's cut resistances"
}
