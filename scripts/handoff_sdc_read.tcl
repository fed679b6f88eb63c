source $env(PROJECT_ROOT)/flow/common.tcl

# The hand-off netlist with the kit's views and the hand-off folder's abstracts
# and timing models only, as chip integration reads it
set views [file dirname $build]/views
read_physical_views
read_verilog $views/$level.v
link_design $level

puts "handoff sdc read: $env(HANDOFF_SDC)"
read_sdc $env(HANDOFF_SDC)
set names {}
foreach clock [all_clocks] {
  lappend names [get_name $clock]
}
puts "clocks: [lsort $names]"
check_setup -verbose -unconstrained_endpoints
puts "handoff sdc done"
