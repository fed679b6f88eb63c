# The reroute session of the ECO stage (flow/eco.tcl, ECO_STEP=reroute),
# with its detailed route retried where the router stops on a pin without
# an access point. On a routed database the router can stop with DRT-1231
# at a pin of a net that the ECO did not touch (run R8: a scan enable pin
# of a slice flop, eight minutes in). That net loses its wire too, is
# routed globally again, and the detailed route starts over, at most five
# times.
#
# Slew repair then adds buffers on routed wires. repair_design judges a wire
# by its own estimate of the route, so it left the two branch buffer inputs
# that the extracted parasitics put at 415 and 391 ps at SS unchanged (run
# R8): each is a two-pin net from a BUFx24 whose detailed route detours
# about 230 um on M2 to M4 through the north band and a channel. After
# repair_design, every load pin still over its slew limit on such a net gets
# a buffer at the point half way along the routed path from driver to load,
# so that each half carries about half the wire. The buffer copies a
# buffer driver, and is a BUFx12f behind any other driver. Clock nets are
# left to the tree, whose padding the split would undo.
rename detailed_route detailed_route_once
rename repair_design repair_design_stock

# Decoder operations of odb's dbWireDecoder (dbWireDecoder::OpCode).
set ::wire_op_path {0 1 2 3}
set ::wire_op_point {4 5}
set ::wire_op_end 12

# The routed path of a net's wire from one pin to another, as a list of
# {x y} points in database units, vias dropped. Empty if the wire does not
# join them.
proc routed_path {net from_iterm to_iterm} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set neighbours {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::wire_op_end} {
      break
    }
    if {$op in $::wire_op_path} {
      set previous ""
    } elseif {$op in $::wire_op_point} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        dict lappend neighbours $previous $point
        dict lappend neighbours $point $previous
      }
      set previous $point
    }
  }
  if {![dict size $neighbours]} {
    return {}
  }

  # the wire's points nearest to each pin's centre
  set ends {}
  foreach iterm [list $from_iterm $to_iterm] {
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {point next} $neighbours {
      set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends start goal

  # breadth first over the wire's points; a routed net is a tree
  set parent [dict create $start ""]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue point]
    if {$point eq $goal} {
      break
    }
    foreach next [dict get $neighbours $point] {
      if {![dict exists $parent $next]} {
        dict set parent $next $point
        lappend queue $next
      }
    }
  }
  if {![dict exists $parent $goal]} {
    return {}
  }
  set path {}
  for {set point $goal} {$point ne ""} {set point [dict get $parent $point]} {
    set path [linsert $path 0 $point]
  }
  return $path
}

# The point at a fraction of a path's length, in database units.
proc point_along {path fraction} {
  set total 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set remaining [expr {$total * $fraction}]
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$length >= $remaining && $length > 0} {
      set part [expr {double($remaining) / $length}]
      return [list $total [expr {round([lindex $a 0] + $part * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $part * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set remaining [expr {$remaining - $length}]
  }
  return [list $total {*}[lindex $path end]]
}

proc repair_design {args} {
  global build
  repair_design_stock {*}$args
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set channel [open $build/5_3_eco.rpt a]
  set count 0
  foreach {line pin limit slew} [regexp -all -line -inline {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      puts $channel "slew on wire: $pin at $slew ps left, not an instance pin"
      continue
    }
    set load [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$load getNet]
    set drivers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {$iterm ne $load} {
        incr others
      }
    }
    if {[llength $drivers] != 1 || $others || [llength [$net getBTerms]]} {
      puts $channel "slew on wire: $pin at $slew ps left, [$net getName] is not a two-pin net"
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts $channel "slew on wire: $pin at $slew ps left, [$net getName] is a clock net"
      continue
    }
    set driver [lindex $drivers 0]
    set path [routed_path $net $driver $load]
    if {![llength $path]} {
      puts $channel "slew on wire: $pin at $slew ps left, no routed path on [$net getName]"
      continue
    }
    lassign [point_along $path 0.5] total x y
    set cell [[$driver getInst] getMaster]
    if {![string match BUF* [$cell getName]]} {
      set cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    }
    set name eco_slew_[incr count]
    insert_buffer -buffer_cell [$cell getName] -net [$net getName] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    puts $channel [format "slew on wire: %s at %.1f ps (limit %.1f), %s from %s (%s) routed %.1f um, %s (%s) at %.2f %.2f um" \
      $pin $slew $limit [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
      [expr {double($total) / $dbu}] \
      $name [$cell getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $channel
}

proc detailed_route {args} {
  global build
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route_once {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt >= 5} {
      error $message
    }

    global_route -start_incremental
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for the pin $pin that the router could not reach"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set channel [open $build/5_3_eco.rpt a]
      puts $channel "reroute: DRT-1231 at $pin, its net [$net getName] routed again"
      close $channel
    }
    global_route -end_incremental -congestion_report_file $build/5_3_reroute_congestion.rpt
  }
}

source $env(PROJECT_ROOT)/flow/eco.tcl
