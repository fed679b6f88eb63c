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

# Hold margin: flat timing of the agent read the top's port paths 6 ps worse
# at FF than the top's own run, whose clock mean leaves out the partitions'
# flops (run R5).
set hold_margin 25

# Slew and capacitance margins: the top's detailed route took 58 pins over
# the 320 ps slew limit at SS, by up to 98 ps, after repair at global route
# with a margin of 20% (run R5).
set slew_margin 40
set cap_margin 20

# Slew limit of the routed top's repair and split (flow/ha_top/eco_reroute.tcl),
# 85% of the 320 ps limit at SS. The metal-only respin routes its patch in the
# A0 database, and the router moves A0 nets on the way: in run R13 it took an
# A0 net from M5 and M6 onto M2 to M6 with four times the vias, and its load
# from 298.6 to 326 ps. Every A0 pin stays below this limit so that such a
# detour still meets 320 ps.
set respin_slew_limit 272

# The top's detailed route runs alone once the partitions are done, on 12
# threads; it took two hours on 6 (run R4).
set route_threads 12

# Setup margin of the repair at global route (flow/route.tcl). Flat timing of
# the whole agent read the worst boundary path 32 ps worse at SS than the
# top's own run through the partitions' views (run R10: u_intake into
# u_slice3's request skid, -7.8 ps flat against +24.5 ps here), and the
# finish stage's Vt swaps found every top cell on it SLVT already, so the
# top repairs with sizing and buffering up to 40 ps while its cells can still
# move.
set route_setup_margin 40.0

# setup repair keeps the partitions' branch buffers (detail_place.tcl)
set setup_sequence "sizeup,swap,buffer,vt_swap"

# A spare bank of eight more clusters at the CSR read-data register, where
# every new CSR field lands: the register map reserves STICKY bits 7 to 4 for
# the next stepping. The lattice alone left seven spares of each kind within
# 40 um of that register on run R9, against 8 flops and 45 gates of the A1
# change (flow/spares.tcl).
set spare_banks {u_csr.axi_rdata* 8}
