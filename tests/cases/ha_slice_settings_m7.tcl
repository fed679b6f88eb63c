# the slice's settings with its routing taken up to M7, which the specification
# keeps for the top, so the floorplan check must reject it
set core_margin 1.08
set macro_halo 2.0
set pin_band 4.0
set place_density 0.62
set routing_layers M1-M7
