initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Line buffer: bank 0 (beat 0) in a row across the north half, bank 1 across the
# south half, with logic bands between them for memory data (south), write data
# (middle) and responses (north). In each row the four parts stand as two
# back-to-back pairs, so that their left-edge pins face the west strip, the
# middle strip and the east strip.
set site_width 0.054
set row_height 0.27
set macro_width 8.36
set macro_height 33.6
set free_width [expr {$die_width - 4 * $macro_width - 0.4}]
set side_strip [expr {0.3 * $free_width}]
set middle_strip [expr {0.4 * $free_width}]
set back_gap 0.2
set columns [list \
  [list $side_strip R0] \
  [list [expr {$side_strip + $macro_width + $back_gap}] MY] \
  [list [expr {$side_strip + 2 * $macro_width + $back_gap + $middle_strip}] R0] \
  [list [expr {$side_strip + 3 * $macro_width + 2 * $back_gap + $middle_strip}] MY]]
set band [expr {($die_height - 2 * $macro_height) / 3}]
set bank_rows [list [expr {$die_height - $band - $macro_height}] $band]

foreach inst [$block getInsts] {
  if {![regexp {g_bank\\?\[(\d)\\?\].*g_part\\?\[(\d)\\?\]} [$inst getName] -> bank part]} {
    continue
  }
  lassign [lindex $columns $part] x orientation
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round([lindex $bank_rows $bank] / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {$orientation eq "R0"} {
    pin_band_blockage [expr {$x - $macro_halo - $pin_band}] $y [expr {$x - $macro_halo}] [expr {$y + $macro_height}]
  } else {
    set pins_x [expr {$x + $macro_width + $macro_halo}]
    pin_band_blockage $pins_x $y [expr {$pins_x + $pin_band}] [expr {$y + $macro_height}]
  }
}

# West and east edges face the slices across the channels, each group at the
# height of its slice's inner edge pins and in the same order, so that the
# forward and release buses cross the channel straight: slices 0 and 2 north,
# slices 1 and 3 south
foreach {edge slice offset} [list west 0 $slice_pitch west 1 0 east 2 $slice_pitch east 3 0] {
  place_edge_pins $edge M4 [ports [list \
    ord${slice}_* rel${slice}_valid rel${slice}_ready rel${slice}_line\[*\] rel${slice}_hdr\[*\] \
    fwd${slice}_ready fwd${slice}_valid fwd${slice}_beat fwd${slice}_line\[*\] fwd${slice}_data\[*\]]] \
    [expr {$offset + $slice_pins_bottom}] [expr {$offset + $slice_pins_top}]
}

# north edge toward the north band: reset and scan, the clock, data responses
place_edge_pins north M3 [ports {rst_n scan_en scan_in[*] scan_out[*]}] 2.0 8.0
place_edge_pins north M3 [ports clk] [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]
place_edge_pins north M3 [ports {rsp_valid rsp_ready rsp_hdr[*]}] 8.0 [expr {$die_width / 2 - 0.5}]
place_edge_pins north M3 [ports {rsp_data[*]}] [expr {$die_width / 2 + 0.5}] [expr {$die_width - 2.0}]

# south edge toward the south band: memory data
place_edge_pins south M3 [ports {mdat_*}] 2.0 [expr {$die_width - 2.0}]
