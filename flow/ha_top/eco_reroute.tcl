# The reroute session of the ECO stage (flow/eco.tcl, ECO_STEP=reroute),
# with its detailed route retried where the router stops on a pin without
# an access point. On a routed database the router can stop with DRT-1231
# at a pin of a net that the ECO did not touch (run R8: a scan enable pin
# of a slice flop, eight minutes in). That net loses its wire too, is
# routed globally again, and the detailed route starts over, at most five
# times.
rename detailed_route detailed_route_once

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
