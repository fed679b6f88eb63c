source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl

read_db $build/3_5_place_dp.odb
read_flow_constraints
set_parasitic_estimates
set_backend_dont_use
set block [ord::get_db_block]

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the flops and costs hold buffers on every SRAM input. Their
# clock pins leave the clock net for the build and join the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

# BUFx12 tree over M5 wires
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# Each SRAM clock pin joins the leaf net of the nearest flop that no clock
# gate drives, so that it keeps the flops' insertion delay and runs free.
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
  $iterm connect $best
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# tree buffers legalized
detailed_placement

# Port budgets count from the mean clock arrival, which exists only now: the
# constraints are read again with the tree before any repair.
read_clocked_constraints
estimate_parasitics -placement

# Setup, then hold with a margin for the flat timing of the whole agent. Hold
# repair keeps 20 ps of setup, since its delay cells on port paths lost that
# much once routed.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 50
repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
write_db $build/4_1_cts.odb
