source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl

read_db $build/5_3_eco.odb

# the Vt swaps that flow/finish_swaps.tcl chose, where the level asks for them
if {[info exists ::env(FINISH_SETUP_MARGIN)] && $::env(FINISH_SETUP_MARGIN) ne ""} {
  set channel [open $build/5_4_finish_swaps.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "finish: cannot swap $name to $master"
    }
    $inst swapMaster $new
  }
  close $channel
}

# Every row filled, taps kept. Plain fillers only, because decaps placed after
# routing can break the spacing to wires. The placer fills beside each cell
# with a filler of its Vt.
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# global_connect skips cells marked do-not-touch (the kept issue select and the
# spares), so their supply pins are joined with the mark lifted
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# A net that carries a port's name without being that port's net would merge
# with the port in the written netlist. Run R6's stitch left the partitions'
# scan outputs on such nets (scan_out[3] among them), so they are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "net [$net getName] renamed, since port [$port getName] is on [[$port getNet] getName]"
    $net rename [$net getName]_internal
  }
}

# database and DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# Timing on extracted parasitics. ASAP7 has one set of extraction rules, so one
# SPEF serves both corners, read for each.
read_clocked_constraints
set_kit_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
report_design_area
