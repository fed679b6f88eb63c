# port names for a list of patterns, each pattern's bits in index order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $glob $name] && $name ni $names} {
        lappend matched $name
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins of one edge in the given order, spread evenly from the first to the last
# coordinate along it (um, west to east or south to north), each on a track.
proc place_edge_pins {edge layer names first last} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set routing_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $routing_layer]
  set die [$block getDieArea]
  set width [expr {[$routing_layer getWidth] / double($dbu)}]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set size [list $width 0.192]
    set fixed [expr {($edge eq "north" ? [$die yMax] : [$die yMin]) / double($dbu)}]
  } else {
    set tracks [$grid getGridY]
    set size [list 0.192 $width]
    set fixed [expr {($edge eq "east" ? [$die xMax] : [$die xMin]) / double($dbu)}]
  }

  set count [llength $names]
  set step [expr {($last - $first) / double($count)}]
  set previous -1
  set index 0
  foreach name $names {
    set target [expr {round(($first + ($index + 0.5) * $step) * $dbu)}]
    set track [lsearch -sorted -integer -bisect $tracks $target]
    if {$track <= $previous} {
      set track [expr {$previous + 1}]
    }
    set previous $track
    set along [expr {[lindex $tracks $track] / double($dbu)}]
    if {$edge in {north south}} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Soft keep-out in front of a macro's pins: global placement leaves the band
# free of logic so that hold buffers can be legalized there later.
proc pin_band_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
