source $env(PROJECT_ROOT)/flow/common.tcl

set mode $env(MODE)
set database $env(HANDOFF_DB)
set spef $env(HANDOFF_SPEF)
set out $env(HANDOFF_SDC)

read_db $database
foreach corner $corners {
  read_spef -corner $corner $spef
}

# The mode's constraints as sign-off reads them, with the tree built, so that
# every port budget is written against the register that stands nearest the
# mean clock arrival at every corner loaded.
set ::clock_tree_built 1
read_sdc $project/constraints/${level}_${mode}.sdc
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  puts "$mode: clock [get_name $clock], mean arrival [format %.1f [mean_clock_arrival [get_name $clock] [lindex $corners 0]]] ps at [lindex $corners 0]"
}
# endpoints that the project's own constraints leave unconstrained, for the
# read-back of the written file to be held to
puts "handoff sdc source: $project/constraints/${level}_${mode}.sdc"
check_setup -unconstrained_endpoints
puts "handoff sdc source done"
write_sdc -no_timestamp $out
puts "$mode: wrote $out"
