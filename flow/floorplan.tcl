source $env(PROJECT_ROOT)/flow/common.tcl
source $project/flow/pins.tcl

# netlist
read_physical_views
read_verilog $build/1_synth.v
link_design $level
read_flow_constraints
set block [ord::get_db_block]

# the issue arbiter's kept select keeps its cell and size for the A1 change
foreach inst [$block getInsts] {
  if {[string match *u_ao22 [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# outline, macros, pins and keep-outs of the level
source $project/flow/$level/floorplan.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] is not placed"
  }
}

# taps, with rows cut around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# one tie cell per load
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

report_design_area
write_db $build/2_1_floorplan.odb
