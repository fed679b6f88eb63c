# one mode and one corner a session, since a generated clock's latency mixes corners
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set project $env(PROJECT_ROOT)
set platform $env(FLOW_HOME)/platforms/asap7
source $project/scripts/clock_arrivals.tcl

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

# netlists, then parasitics of the top and of each partition instance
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

report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $project/constraints/ha_top_$mode.sdc
set_propagated_clock [all_clocks]

# The top's constraints don't name the partitions' SRAMs. Their delays and
# checks take the doubled derate of the partitions' own constraints, since
# they have only a typical view.
set sram_cells [get_lib_cells [lmap sram $srams {string cat */ $sram}]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# figures for the driver, in ps
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  puts [format "FLAT %s %s %s wns %.1f tns %.1f failing %d" $mode $corner $check $worst $total $failing]
  set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path_end ne ""} {
    puts "FLAT $mode $corner $check worst [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
  }
}

report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 1

set groups [list "all registers" [register_clock_pins]]
lappend groups "ha_top registers" [lmap pin [register_clock_pins] {
  if {[string match u_slice* [get_full_name $pin]] || [string match u_order/* [get_full_name $pin]]} continue
  set pin
}]
foreach instance [lsort [lmap cell [get_cells {u_slice* u_order}] {get_full_name $cell}]] {
  lappend groups "$instance registers" [register_clock_pins $instance/]
}
foreach sram $srams {
  lappend groups "$sram clock pins" [macro_clock_pins $sram]
}
report_clock_arrivals "agent clock arrival, $mode, $corner corner, ps" $groups
