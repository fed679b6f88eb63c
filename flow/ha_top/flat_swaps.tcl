# Vt swaps of the top's own cells chosen on flat timing, for the finish
# stage (flow/ha_top/finish_edge.tcl). The top's timing through the
# partitions' views read the intake paths into the slices up to 32 ps better
# than flat timing of the whole agent (run R9: +17.3 ps against -15.3 ps at
# SS), since a view holds one clock path for every register behind a pin.
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set step $env(SWAP_STEP)
set swap_file $env(SWAP_FILE)
set margin $env(SWAP_MARGIN)
set platform $env(FLOW_HOME)/platforms/asap7

# kit libraries, as the flow reads them
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
}
set srams {fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64}
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}

foreach netlist $env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design ha_top
foreach {path spef} $env(FLAT_SPEFS) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

set ::clock_tree_built 1
read_sdc $env(PROJECT_ROOT)/constraints/ha_top_$mode.sdc
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells [lmap sram $srams {string cat */ $sram}]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# the SLVT cell of the same size, for a top cell in LVT or RVT
proc slvt_of {cell} {
  set name [get_full_name $cell]
  if {[string first / $name] >= 0} {
    return ""
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return ""
  }
  set faster [get_lib_cells -quiet */${stem}SL]
  if {![llength $faster]} {
    return ""
  }
  return [get_name [lindex $faster 0]]
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

if {$step eq "choose"} {
  # Rounds of swaps on every top cell of the paths within the margin, until
  # none is left or no top cell on them can go faster.
  set swaps {}
  puts [format "FLAT SWAP before: setup %.1f ps" [worst_slack -max]]
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set chosen {}
    foreach path_end $ends {
      foreach cell [path_cells $path_end] {
        set name [get_full_name $cell]
        if {[dict exists $swaps $name] || [dict exists $chosen $name]} {
          continue
        }
        set faster [slvt_of $cell]
        if {$faster ne ""} {
          dict set chosen $name [list $cell $faster]
        }
      }
    }
    if {![dict size $chosen]} {
      break
    }
    dict for {name item} $chosen {
      lassign $item cell faster
      dict set swaps $name [list [get_property $cell ref_name] [lindex [split $faster /] end]]
      replace_cell $cell $faster
    }
    puts [format "FLAT SWAP round %d: %d cells, setup %.1f ps on %d endpoints" $round [dict size $chosen] \
      [worst_slack -max] [sta::endpoint_violation_count max]]
  }
  set channel [open $swap_file w]
  dict for {name item} $swaps {
    puts $channel [list $name {*}$item]
  }
  close $channel
  puts [format "FLAT SWAP after: setup %.1f ps, %d cells" [worst_slack -max] [dict size $swaps]]
} else {
  # Hold with the swaps made. A swapped cell on a path that misses hold goes
  # back to its former cell, and the figures are given again.
  set channel [open $swap_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set swaps {}
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name before after
    set cell [get_cells $name]
    replace_cell $cell [lindex [get_lib_cells */$after] 0]
    dict set swaps $name [list $before $after]
  }
  puts [format "FLAT SWAP %s %s: hold %.1f ps, setup %.1f ps" $mode $corner [worst_slack -min] [worst_slack -max]]
  set back {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach cell [path_cells $path_end] {
      set name [get_full_name $cell]
      if {[dict exists $swaps $name] && ![dict exists $back $name]} {
        dict set back $name 1
        replace_cell $cell [lindex [get_lib_cells */[lindex [dict get $swaps $name] 0]] 0]
      }
    }
  }
  set channel [open $swap_file w]
  dict for {name item} $swaps {
    if {![dict exists $back $name]} {
      puts $channel [list $name {*}$item]
    }
  }
  close $channel
  puts [format "FLAT SWAP %s %s: %d swaps taken back, hold %.1f ps, setup %.1f ps" $mode $corner \
    [dict size $back] [worst_slack -min] [worst_slack -max]]
}
