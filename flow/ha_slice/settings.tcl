source [file dirname [info script]]/../outline.tcl
set die_width $slice_width
set die_height $slice_height
set core_margin 1.08

# Keep-outs: rows are cut 2 um around the macros, and a soft band of 4 um
# before their pins stays free in global placement. About five hold buffers an
# input (74 on the wait queue, 0.09 um2 each) take a fifth of that band.
set macro_halo 2.0
set pin_band 4.0

# stage settings
set place_density 0.62
set routing_layers M1-M6

# Slew margin of the repairs before routing. With 20% the routed slice read
# 328 ps at SS, against 320 ps, on a BUFx2 net with 19 loads once vias
# counted (run R14).
set slew_margin 35
