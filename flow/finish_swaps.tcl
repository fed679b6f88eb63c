source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl

# Vt swaps on the routed database after the ECO stage, for a level that make
# gives a FINISH_SETUP_MARGIN (ps), and only for such a level. Sign-off times
# an input port's budget from its reference pin with the late derate on that
# pin's clock path, which this flow's STA reads earlier: run R15's ha_order
# had +6.6 ps here and -0.2 ps in sign-off on fwd0_valid into
# u_write.g_skid[0]. This session chooses the swaps and writes their list;
# the finish session makes them with every wire kept, since the router's
# callbacks here drop the swapped cells' wires.
set list $build/5_4_finish_swaps.txt
set report $build/5_4_finish_swaps.rpt
if {![info exists ::env(FINISH_SETUP_MARGIN)] || $::env(FINISH_SETUP_MARGIN) eq ""} {
  error "finish swaps: no FINISH_SETUP_MARGIN"
}

read_db $build/5_3_eco.odb
read_clocked_constraints
set_parasitic_estimates
set_backend_dont_use
set_kit_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_4_finish_swaps.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_4_finish_swaps.spef
}
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set channel [open $report w]
puts $channel [format "before: setup %.1f ps at slow, hold %.1f ps at slow, %.1f ps at fast (margin %.1f ps)" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast] \
  $::env(FINISH_SETUP_MARGIN)]
close $channel

# hold buffers keep their cell, as in the ECO stage
set held {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
global_route -start_incremental
repair_timing -setup -sequence "vt_swap" -max_passes 50 -setup_margin $::env(FINISH_SETUP_MARGIN)
foreach inst $held {
  $inst setDoNotTouch 0
}

# only swaps within one footprint, as the wires stay
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}
set swapped {}
set channel [open $report a]
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  if {[[$inst getMaster] getName] eq $before} {
    continue
  }
  set old [[ord::get_db] findMaster $before]
  if {[footprint $old] eq [footprint [$inst getMaster]]} {
    lappend swapped [list $inst $before [[$inst getMaster] getName]]
  } else {
    puts $channel "taken back, another footprint: [$inst getName] $before -> [[$inst getMaster] getName]"
    $inst swapMaster $old
  }
}

# A faster cell also shortens the hold paths through it: swaps are taken
# back, latest first, while either corner misses hold.
proc worst_hold {} {
  return [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
}
while {[llength $swapped] && [worst_hold] < 0} {
  lassign [lindex $swapped end] inst before after
  puts $channel "taken back for hold: [$inst getName] $after -> $before"
  $inst swapMaster [[ord::get_db] findMaster $before]
  set swapped [lrange $swapped 0 end-1]
}
puts $channel [format "after: setup %.1f ps at slow, hold %.1f ps at slow, %.1f ps at fast, %d cells swapped" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast] \
  [llength $swapped]]
close $channel

set channel [open $list w]
foreach swap $swapped {
  lassign $swap inst before after
  puts $channel [list [$inst getName] $after]
}
close $channel
