source [file dirname [info script]]/../outline.tcl
set die_width $order_width
set die_height $order_height
set core_margin 1.08

# Keep-outs: rows are cut 2 um around the macros, and a soft band of 4 um
# before their pins stays free in global placement. About five hold buffers an
# input (80 clocked inputs a line-buffer macro, 0.09 um2 each) take a quarter of
# that band.
set macro_halo 2.0
set pin_band 4.0

# the slices' inner edge pins: above the payload macro, its halo and the core margin
set slice_pins_bottom 19.88
set slice_pins_top [expr {$slice_height - 1.0}]
set slice_pitch [expr {$slice_height + $channel}]

# stage settings
set place_density 0.62
set routing_layers M1-M6

# Slew margin of the repairs before routing. With 20% the routed partition
# read up to 328 ps at SS, against 320 ps, once vias counted (run R14).
set slew_margin 35

# setup margin of the repair at global route, in ps: the SRAM write paths
# lost 30 ps between global and detailed routing in run R4
set route_setup_margin 15.0

# The ECO moves the SRAM clock buffers under a core strap pair: in run R4 one
# fed from a single strap 3 um away dropped 0.64% against 0.6%.
set eco_strap_buffers 1
