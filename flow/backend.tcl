# Cells kept out of repair and the tree, as in synthesis. The hold buffers
# (HB*) are freed, since the platform's *xp* pattern bars them too.
proc set_backend_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_* */ICG*}]
  unset_dont_use [get_lib_cells */HB*]
}

# constraints with the propagated tree
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_flow_constraints
  set_propagated_clock [all_clocks]
}

# Setup and hold per corner at the head of the stage's report, then the worst
# paths of each corner and the clock skew
proc report_stage {stage} {
  global build corners
  set report $build/$stage.rpt
  set channel [open $report w]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set line [format "%s %s %s wns %.1f tns %.1f" $stage $corner $check \
        [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]]
      puts $channel $line
      puts $line
    }
  }
  close $channel

  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  }
  report_clock_skew -setup >> $report
  report_clock_skew -hold >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# The kit's resistance of each cut layer, which the technology LEF leaves out
# and sign-off's extraction applies (the platform's setRC.tcl gives it in
# kilohms). Every extraction of the flow sets it first, so that slew and delay
# on a net with many vias read as sign-off reads them.
proc set_kit_cut_resistance {} {
  global platform
  set channel [open $platform/setRC.tcl]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  set count 0
  foreach {match via kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "flow: the kit's cut layer $via is not in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "flow: no cut resistance read from $platform/setRC.tcl"
  }
}
