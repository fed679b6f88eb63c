# Vt swaps of the top's own cells chosen on flat timing, for the finish
# stage (flow/ha_top/finish_edge.tcl). The top's timing through the
# partitions' views read the intake paths into the slices up to 32 ps better
# than flat timing of the whole agent (run R9: +17.3 ps against -15.3 ps at
# SS), since a view holds one clock path for every register behind a pin.
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set step $env(SWAP_STEP)
set swap_file $env(SWAP_FILE)
set resize_file $env(RESIZE_FILE)
set room_file $env(ROOM_FILE)
set hold_file $env(HOLD_FILE)
set hold_target $env(HOLD_TARGET)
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
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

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

# The slower Vt cells of the same size for a top cell in SLVT or LVT,
# slowest last
proc slower_of {cell} {
  set name [get_full_name $cell]
  if {[string first / $name] >= 0} {
    return {}
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    return {}
  }
  set slower {}
  foreach other [expr {$vt eq "SL" ? {L R} : {R}}] {
    set lib_cell [get_lib_cells -quiet */${stem}$other]
    if {[llength $lib_cell]} {
      lappend slower [get_name [lindex $lib_cell 0]]
    }
  }
  return $slower
}

# cell changes of a file: a dictionary of names to {before after}
proc read_changes {path} {
  set changes {}
  if {![file exists $path]} {
    return $changes
  }
  set channel [open $path]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line ne ""} {
      dict set changes [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $channel
  return $changes
}

proc write_changes {path changes} {
  set channel [open $path w]
  dict for {name item} $changes {
    puts $channel [list $name {*}$item]
  }
  close $channel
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

# A top buffer whose nets touch no partition and no port: the finish stage
# can give it a larger footprint and route its two nets again in a scratch
# session (flow/ha_top/edge_route.tcl), which serves only such nets.
proc resizable {cell} {
  if {[string first / [get_full_name $cell]] >= 0} {
    return 0
  }
  if {![regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name]]} {
    return 0
  }
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return 0
    }
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other is_hierarchical]
          || [string first / [get_full_name [get_cells -of_objects $other]]] >= 0} {
        return 0
      }
    }
  }
  return 1
}

# the larger buffers that have room near each top buffer, from the finish
# session (flow/ha_top/finish_edge.tcl)
set room {}
set channel [open $room_file]
foreach line [split [string trim [read $channel]] \n] {
  if {$line ne ""} {
    dict set room [lindex $line 0] [lrange $line 1 end]
  }
}
close $channel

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

  # Where Vt alone leaves paths within the margin, the top buffers on them
  # whose nets stay inside the top take a larger size, one at a time, the
  # size that gains most first (run R10: the chain of wire buffers that
  # carries req_valid[3] to u_slice3 was SLVT throughout and 7.8 ps short at
  # SS). Each costs a scratch route, so there are four at most.
  set resizes {}
  for {set round 1} {$round <= 4} {incr round} {
    set before [worst_slack -max]
    if {$before >= $margin} {
      break
    }
    set best ""
    set best_slack [expr {$before + 1.0}]
    # the candidates by name first: a timing update frees the path ends
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $margin -sort_by_slack] {
      foreach cell [path_cells $path_end] {
        set name [get_full_name $cell]
        if {![dict exists $candidates $name] && ![dict exists $resizes $name] && [dict exists $room $name]
            && [resizable $cell]} {
          dict set candidates $name 1
        }
      }
    }
    foreach name [dict keys $candidates] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      regexp {_ASAP7_75t_(\w+)$} $master -> vt
      foreach size [dict get $room $name] {
        set larger [lindex [get_lib_cells -quiet */${size}_ASAP7_75t_$vt] 0]
        if {$larger eq ""} {
          error "flat resizes: no Liberty cell ${size}_ASAP7_75t_$vt"
        }
        replace_cell $cell $larger
        set slack [worst_slack -max]
        if {$slack > $best_slack} {
          set best_slack $slack
          set best [list $name $master [get_name $larger]]
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best name master larger
    replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
    dict set resizes $name [list $master $larger]
    puts [format "FLAT RESIZE round %d: %s %s -> %s, setup %.1f ps on %d endpoints" $round $name $master \
      $larger [worst_slack -max] [sta::endpoint_violation_count max]]
  }
  set channel [open $resize_file w]
  dict for {name item} $resizes {
    puts $channel [list $name {*}$item]
  }
  close $channel
  puts [format "FLAT RESIZE after: setup %.1f ps, %d cells" [worst_slack -max] [dict size $resizes]]
} elseif {$step eq "verify"} {
  # Setup with every change made, the hold swaps included. A hold swap on a
  # path that misses setup goes back to its former cell.
  foreach file [list $swap_file $resize_file $hold_file] {
    dict for {name item} [read_changes $file] {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $item 1]] 0]
    }
  }
  set holds [read_changes $hold_file]
  puts [format "FLAT HOLD verify %s %s: setup %.1f ps with %d hold swaps" $mode $corner [worst_slack -max] \
    [dict size $holds]]
  set back {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach cell [path_cells $path_end] {
      dict set back [get_full_name $cell] 1
    }
  }
  set taken 0
  foreach name [dict keys $back] {
    if {[dict exists $holds $name]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex [dict get $holds $name] 0]] 0]
      dict unset holds $name
      incr taken
    }
  }
  write_changes $hold_file $holds
  puts [format "FLAT HOLD verify %s %s: %d hold swaps taken back, setup %.1f ps" $mode $corner $taken [worst_slack -max]]
} else {
  # Hold with the swaps and resizes made. A changed cell on a path that
  # misses hold goes back to its former cell, and the figures are given again.
  set holds [read_changes $hold_file]
  dict for {name item} $holds {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $item 1]] 0]
  }
  set changes {}
  foreach file [list $swap_file $resize_file] {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      lassign $line name before after
      set cell [get_cells $name]
      replace_cell $cell [lindex [get_lib_cells */$after] 0]
      dict set changes $file $name [list $before $after]
    }
  }
  puts [format "FLAT SWAP %s %s: hold %.1f ps, setup %.1f ps" $mode $corner [worst_slack -min] [worst_slack -max]]
  # the cells by name first: a timing update frees the path ends
  set back {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach cell [path_cells $path_end] {
      dict set back [get_full_name $cell] 0
    }
  }
  foreach name [dict keys $back] {
    dict unset back $name
    foreach file [dict keys $changes] {
      if {[dict exists $changes $file $name]} {
        dict set back $name 1
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex [dict get $changes $file $name] 0]] 0]
      }
    }
  }
  foreach file [list $swap_file $resize_file] {
    set channel [open $file w]
    if {[dict exists $changes $file]} {
      dict for {name item} [dict get $changes $file] {
        if {![dict exists $back $name]} {
          puts $channel [list $name {*}$item]
        }
      }
    }
    close $channel
  }
  puts [format "FLAT SWAP %s %s: %d swaps or resizes taken back, hold %.1f ps, setup %.1f ps" $mode $corner \
    [dict size $back] [worst_slack -min] [worst_slack -max]]

  # Hold below the target: top cells on the failing paths go to a slower Vt
  # of the same footprint, one a round, the one that gains most, and of equal
  # gains the one nearest the endpoint, which the fewest paths share (run
  # R11: mem_req_ready into u_memory_request's output skid, -0.3 ps at FF,
  # through SLVT cells that the top's setup repair had chosen). Setup at SS
  # is read again in the verify step.
  for {set round 1} {$round <= 8} {incr round} {
    set before [worst_slack -min]
    if {$before >= $hold_target} {
      break
    }
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                        -slack_max $hold_target -sort_by_slack] {
      foreach cell [lreverse [path_cells $path_end]] {
        set name [get_full_name $cell]
        if {![dict exists $candidates $name] && ![dict exists $holds $name]
            && ![dict exists $changes $swap_file $name] && ![dict exists $changes $resize_file $name]
            && [llength [slower_of $cell]]} {
          dict set candidates $name 1
        }
      }
    }
    set best ""
    set best_slack [expr {$before + 0.1}]
    foreach name [dict keys $candidates] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      foreach slower [slower_of $cell] {
        replace_cell $cell $slower
        set slack [worst_slack -min]
        if {$slack > $best_slack} {
          set best_slack $slack
          set best [list $name $master [lindex [split $slower /] end]]
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
    if {$best eq ""} {
      break
    }
    lassign $best name master slower
    replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
    dict set holds $name [list $master $slower]
    puts [format "FLAT HOLD %s %s round %d: %s %s -> %s, hold %.1f ps" $mode $corner $round $name $master $slower \
      [worst_slack -min]]
  }
  write_changes $hold_file $holds
  puts [format "FLAT HOLD %s %s after: hold %.1f ps, setup %.1f ps, %d hold swaps" $mode $corner \
    [worst_slack -min] [worst_slack -max] [dict size $holds]]
}
