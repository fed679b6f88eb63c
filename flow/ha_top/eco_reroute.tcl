# The reroute session of the ECO stage (flow/eco.tcl, ECO_STEP=reroute),
# with its detailed route retried where the router stops on a pin without
# an access point. On a routed database the router can stop with DRT-1231
# at a pin of a net that the ECO did not touch (run R8: a scan enable pin
# of a slice flop, eight minutes in; R10: a scan enable pin in
# u_memory_request). That net is listed, and make runs the session again,
# in which it loses its wire too, at most five times.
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

# order of two points by their distance from a third
proc along {origin p q} {
  set dp [expr {abs([lindex $p 0] - [lindex $origin 0]) + abs([lindex $p 1] - [lindex $origin 1])}]
  set dq [expr {abs([lindex $q 0] - [lindex $origin 0]) + abs([lindex $q 1] - [lindex $origin 1])}]
  expr {$dp < $dq ? -1 : ($dp > $dq ? 1 : 0)}
}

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
  set segments {}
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
        lappend segments [list $previous $point]
      }
      set previous $point
    }
  }
  # A branch may start on the inside of another path's segment, where a via
  # lands on it (run R10: net2799 had no path from its driver to one load
  # without this), so each segment is cut at every end point that lies on it.
  set points {}
  foreach segment $segments {
    foreach point $segment {
      dict set points $point 1
    }
  }
  set neighbours {}
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set cuts [list $a $b]
    foreach point [dict keys $points] {
      lassign $point px py
      if {($ax == $bx && $px == $ax && $py > min($ay, $by) && $py < max($ay, $by))
          || ($ay == $by && $py == $ay && $px > min($ax, $bx) && $px < max($ax, $bx))} {
        lappend cuts $point
      }
    }
    set cuts [lsort -command [list along $a] $cuts]
    foreach p [lrange $cuts 0 end-1] q [lrange $cuts 1 end] {
      dict lappend neighbours $p $q
      dict lappend neighbours $q $p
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
        [expr {round([lindex $a 1] + $part * ([lindex $b 1] - [lindex $a 1]))}] $a $b]
    }
    set remaining [expr {$remaining - $length}]
  }
  return [list $total {*}[lindex $path end] [lindex $path end-1] [lindex $path end]]
}

# Whether a path passes the segment from a to b, either way.
proc path_has_segment {path a b} {
  foreach p [lrange $path 0 end-1] q [lrange $path 1 end] {
    if {($p eq $a && $q eq $b) || ($p eq $b && $q eq $a)} {
      return 1
    }
  }
  return 0
}

proc repair_design {args} {
  global build respin_slew_limit
  set_max_transition $respin_slew_limit [current_design]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # the nets of pins that a router of an earlier session could not reach
  # lose their wires too, with the incremental route's callbacks set up
  if {[file exists $build/5_3_reroute_retry.txt]} {
    set channel [open $build/5_3_reroute_retry.txt]
    set retry [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
    set channel [open $build/5_3_eco.rpt a]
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
  # Hold buffers are delay cells, freed for hold repair alone
  # (set_backend_dont_use): run R15's repair here took HB1xp67 as the
  # repeater of 17 long wires, whose outputs then read up to 412 ps at SS
  # once routed, over the 320 ps limit.
  set_dont_use [get_lib_cells */HB*]
  repair_design_stock {*}$args
  unset_dont_use [get_lib_cells */HB*]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set channel [open $build/5_3_eco.rpt a]
  set count 0
  set split {}
  foreach {line pin limit slew} [regexp -all -line -inline {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      puts $channel "slew on wire: $pin at $slew ps left, not an instance pin"
      continue
    }
    set load [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    # A pin that drives its net (a partition's output) is no load to split
    # off: run R15's split took u_slice3/scan_out[1] as the load of its own
    # net, and the buffer then fought the partition on one net with its input
    # left open. Such a pin is left for the report.
    if {[$load isOutputSignal]} {
      puts $channel "slew on wire: $pin at $slew ps left, the pin drives its net"
      continue
    }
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
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      puts $channel "slew on wire: $pin at $slew ps left, [$net getName] has no single driver or reaches a port"
      continue
    }
    if {[dict exists $split [$net getName]]} {
      puts $channel "slew on wire: $pin at $slew ps, [$net getName] split already"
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
    lassign [point_along $path 0.5] total x y a b
    # On a net with more loads, the new buffer also takes every load whose
    # routed path from the driver passes the split point (run R10: three
    # three-pin nets from a BUFx6f to two partition branch buffers).
    set loads [list $pin]
    set beyond 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $load || [$iterm isOutputSignal]} {
        continue
      }
      if {[path_has_segment [routed_path $net $driver $iterm] $a $b]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr beyond
      }
    }
    if {[llength [lsearch -all -regexp [lrange $loads 1 end] {[\\\[\]]}]]} {
      puts $channel "slew on wire: $pin at $slew ps left, a load past the split of [$net getName] has an escaped name"
      continue
    }
    dict set split [$net getName] 1
    set cell [[$driver getInst] getMaster]
    if {![string match BUF* [$cell getName]]} {
      set cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    }
    set name eco_slew_[incr count]
    insert_buffer -buffer_cell [$cell getName] -net [$net getName] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    puts $channel [format "slew on wire: %s at %.1f ps (limit %.1f), %s from %s (%s) routed %.1f um, %s (%s) at %.2f %.2f um, %d other loads of %d moved to it" \
      $pin $slew $limit [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
      [expr {double($total) / $dbu}] \
      $name [$cell getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $beyond $others]
  }
  close $channel
}

# A DRT-1231 stop ends the session: the pin's net is listed, and make runs
# the session again, which routes that net again with the ECO's own. A
# retry in the same session routed the whole top from its guides in run R10
# (11,461 markers after its first pass, 211 left after 65).
proc detailed_route {args} {
  global build
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route_once {*}$args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error $message
  }
  set retry [open $build/5_3_reroute_retry.txt a]
  set channel [open $build/5_3_eco.rpt a]
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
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

source $env(PROJECT_ROOT)/flow/eco.tcl
