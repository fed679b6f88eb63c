read_db $env(BUILD_DIR)/3_5_place_dp.odb
set block [ord::get_db_block]

# boxes by kind, in database units, for the picture
set boxes [open $env(BUILD_DIR)/placed_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $boxes
