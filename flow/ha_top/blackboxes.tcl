# The partitions stay black boxes, built with their default parameters. The
# front end copies every parameter onto their instances, which the netlist
# reader of the later stages can't take, so the instances drop them.
foreach partition {ha_slice ha_order} {
  foreach line [split [tee -q -s result.string dump t:$partition] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name t:$partition
    }
  }
}
