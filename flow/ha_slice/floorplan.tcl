initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Macros. Their pins are on the left edge (M4) and each input needs about five
# hold buffers, so the pin edge faces the logic. The wait queue stands on the
# outer west edge, mirrored. The payload feeds the release register, so it stands
# in the south-east corner next to the rel_* pins, unmirrored.
set site_width 0.054
set row_height 0.27
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set wait_queue $inst
  } elseif {$master eq "fakeregfile_32x46"} {
    set payload $inst
  }
}

set wait_height [expr {[[$wait_queue getMaster] getHeight] / double($dbu)}]
set wait_width [expr {[[$wait_queue getMaster] getWidth] / double($dbu)}]
set wait_y [expr {round(($die_height - $wait_height) / 2 / $row_height) * $row_height}]
place_macro -macro_name [$wait_queue getName] -location [list $core_left $wait_y] -orientation MY

set payload_width [expr {[[$payload getMaster] getWidth] / double($dbu)}]
set payload_height [expr {[[$payload getMaster] getHeight] / double($dbu)}]
set payload_x [expr {floor(($core_right - $payload_width) / $site_width) * $site_width}]
place_macro -macro_name [$payload getName] -location [list $payload_x $core_bottom] -orientation R0

# soft keep-outs in front of the macro pins
set wait_pins_x [expr {$core_left + $wait_width}]
pin_band_blockage [expr {$wait_pins_x + $macro_halo}] $wait_y \
  [expr {$wait_pins_x + $macro_halo + $pin_band}] [expr {$wait_y + $wait_height}]
pin_band_blockage [expr {$payload_x - $macro_halo - $pin_band}] $core_bottom \
  [expr {$payload_x - $macro_halo}] [expr {$core_bottom + $payload_height}]

# North edge, facing the north band: status, reset and scan at the west end, the
# request and decision in the middle around the clock, and the snoop bus at the
# east end, nearest the forward register and the inner edge.
place_edge_pins north M3 [ports {
  sts_* cfg_park_en rst_n scan_en scan_in[*] scan_out[*]
  req_valid req_ready req_bad req_data[*]
}] 2.0 [expr {$die_width * 0.45}]
place_edge_pins north M3 [ports clk] [expr {$die_width * 0.45}] [expr {$die_width * 0.47}]
place_edge_pins north M3 [ports {
  dec_valid dec_ready dec_hdr[*] snp_valid snp_ready snp_hdr[*] snp_data[*]
}] [expr {$die_width * 0.47}] [expr {$die_width - 2.0}]

# East edge, the inner edge facing u_order across the channel: forward beats at
# the north, releases and arrival events above the payload
place_edge_pins east M4 [ports {
  ord_* rel_valid rel_ready rel_line[*] rel_hdr[*]
  fwd_ready fwd_valid fwd_beat fwd_line[*] fwd_data[*]
}] [expr {$core_bottom + $payload_height + $macro_halo}] [expr {$die_height - 1.0}]

# South edge, facing the south band: memory requests
place_edge_pins south M3 [ports {mrq_*}] [expr {$die_width * 0.3}] [expr {$die_width * 0.7}]
