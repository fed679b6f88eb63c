# Slew reading of the top after the ECO's reroute session (mk/backend.mk,
# ECO stage), on the parasitics extracted from the rerouted database. The
# reroute session repairs slew on the parasitics of the route before it, and
# the wires that it routes for its new buffers are read only here: run R15
# left 12 pins over the 320 ps limit at SS on such wires, seen first by
# sign-off. Every pin over the respin slew limit (flow/ha_top/settings.tcl)
# is listed in the ECO report, and a pin over its library's limit at the slow
# corner stops the stage. Pins on the nets of tie cells carry a constant and
# are left out (the spare cells' tied inputs).
source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl

set routed $build/5_2_route.odb
if {[file exists $build/5_3_rerouted.odb]} {
  set routed $build/5_3_rerouted.odb
}
read_db $routed
read_clocked_constraints
set_parasitic_estimates
foreach corner $corners {
  read_spef -corner $corner $build/5_3_eco.spef
}
set block [ord::get_db_block]

# violators as {pin slew limit}, from report_check_types at the slow corner
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes slow -digits 1
  set text [utl::teeStringEnd]
  set found {}
  foreach {line pin limit slew} [regexp -all -line -inline \
    {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $text] {
    lappend found [list $pin $slew $limit]
  }
  set rows [regexp -all -line {\(VIOLATED\)$} $text]
  if {$rows != [llength $found]} {
    error "ECO slew reading: read [llength $found] of $rows violator lines"
  }
  return $found
}

# whether a pin's net is driven by a tie cell
proc on_tie_net {block pin} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set over_library {}
foreach row [slew_violators] {
  if {![on_tie_net $block [lindex $row 0]]} {
    lappend over_library $row
  }
}
set_max_transition $respin_slew_limit [current_design]
set over_respin {}
foreach row [slew_violators] {
  if {![on_tie_net $block [lindex $row 0]]} {
    lappend over_respin $row
  }
}

set channel [open $build/5_3_eco.rpt a]
puts $channel [format "slew after reroute: %d pins over %d ps at slow, %d over the library limit" \
  [llength $over_respin] $respin_slew_limit [llength $over_library]]
foreach row $over_respin {
  lassign $row pin slew limit
  puts $channel "  $pin $slew ps"
}
close $channel
if {[llength $over_library]} {
  error "ECO slew reading: [llength $over_library] pins over the library's slew limit at slow after the reroute, worst [lindex [lsort -real -decreasing -index 1 $over_library] 0]"
}
