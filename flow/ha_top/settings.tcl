# Bands and channels around the partitions, and a margin at every edge
source [file dirname [info script]]/../outline.tcl
set edge_margin 5.0
set core_margin 1.08
set west_band 12.0
set north_band 25.0
set south_band 10.0

# keep-outs: rows cut around the partitions; no pin band, since their pins need no hold buffers there
set macro_halo 1.0
set pin_band 0.0

# stage settings
set place_density 0.55
set routing_layers M1-M7
