source $env(PROJECT_ROOT)/flow/common.tcl

read_db $build/2_1_floorplan.odb
read_flow_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# Every DFFHQN becomes the SDFH of its drive and Vt. Both give QN as the inverse
# of the captured bit, so the function holds with SE low. SI stays open until the
# chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L|R)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # a flop in a placement region stays in it
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan flops: $swapped"

set left [llength [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
if {$left} {
  error "$left flops have no scan twin"
}

write_db $build/2_2_scan.odb
