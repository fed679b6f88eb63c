# one corner a session, since a generated clock's latency mixes corners
source $env(PROJECT_ROOT)/flow/common.tcl
source $project/scripts/clock_arrivals.tcl
if {[llength $corners] != 1} {
  error "clock report: give one corner in CORNERS, not '$corners'"
}

foreach file [list $build/6_final.odb $build/6_final.spef] {
  if {![file exists $file]} {
    puts "CLOCK REPORT FAIL no $file"
    exit 1
  }
}
read_db $build/6_final.odb
read_sdc $project/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set groups [list registers [register_clock_pins]]
foreach macro $macros {
  lappend groups "$macro clock pins" [macro_clock_pins $macro]
}
foreach block $blocks {
  lappend groups "$block clock pins" [macro_clock_pins $block]
}
if {![report_clock_arrivals "$level clock arrival at the $corners corner, ps" $groups]} {
  puts "CLOCK REPORT FAIL no clock pin of $level has an arrival"
  exit 1
}
puts ""
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
