source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/backend.tcl

# Hold at the fast corner alone, where the divided CSR clock has its own
# latency, so that paths into clk_csr are repaired like any other.
read_db $build/4_1_cts.odb
read_clocked_constraints
set_parasitic_estimates
set_backend_dont_use
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# Registers that capture the top's input ports are repaired with 25 ps more.
# Their launch counts from a register near the mean, mostly on another
# branch, and routing took 25 ps of hold from them in run R6 (mem_dat_valid
# into the epoch filter: 25.0 ps here, -0.1 ps at FF once routed).
set registers {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    dict set registers [$inst getName] $pin
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n scan_en}} {
    lappend inputs $port
  }
}
set captures {}
foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$pin eq "NULL"} {
    continue
  }
  set name [[$pin getInst] getName]
  if {[dict exists $registers $name]} {
    dict set captures $name [dict get $registers $name]
  }
}
puts "input port captures with 25 ps more hold: [dict size $captures]"

# the SDC's 8 ps of hold uncertainty, and 25 more
set_clock_uncertainty -hold 33 [dict values $captures]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_hold_fast
write_db $build/4_1_cts.odb
