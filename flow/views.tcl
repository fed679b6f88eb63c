source $env(PROJECT_ROOT)/flow/common.tcl

read_db $build/6_final.odb
set views [file dirname $build]/views
set corner [lindex $corners 0]

# The timing model would count the input driver into every arc, and the
# parent's own drivers then count again. The views are written against a copy
# of the functional constraints without set_driving_cell.
set source [open $project/constraints/${level}_func.sdc]
set text [read $source]
close $source
set undriven $build/views_${corner}.sdc
set channel [open $undriven w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
close $channel

set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The mean clock arrival of the level's registers from its clock port, at this
# corner: the parent's tree aims each partition's clock pin at its own
# registers' mean less this (the model's clock tree path is the latest
# register's, up to 49 ps later than the mean in run R6).
set channel [open $views/${level}_$corner.clock w]
puts $channel [format "%.1f" [mean_clock_arrival clk]]
close $channel

# corner-free views once
if {$corner eq "slow"} {
  write_sdc $views/$level.sdc
  write_verilog $views/$level.v
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  file copy -force $build/6_final.spef $views/$level.spef
}
