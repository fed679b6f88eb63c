# The SoC ring owns every third M7 track from the west edge over the whole
# outline, partitions included
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [$m7 getWidth]
set index 0
foreach track [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$track - $m7_width / 2}] 0 \
      [expr {$track + $m7_width / 2}] $die_top
  }
  incr index
}
