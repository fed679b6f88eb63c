# late arrival of the rising edge per group of clock pins, ps
proc report_clock_arrivals {title groups} {
  puts "$title"
  puts [format "%-28s %7s %8s %8s %8s %8s %9s" group pins min mean max spread unclocked]
  set rows 0
  foreach {name pins} $groups {
    set arrivals {}
    set unclocked 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        continue
      }
      lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
      puts [format "%-28s %7d %8s %8s %8s %8s %9d" $name 0 - - - - $unclocked]
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-28s %7d %8.1f %8.1f %8.1f %8.1f %9d" $name [llength $arrivals] $low $mean $high [expr {$high - $low}] $unclocked]
    incr rows
  }
  return $rows
}

proc register_clock_pins {{prefix ""}} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {$prefix eq "" || [string match $prefix* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {pattern} {
  set cells [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"]
  if {![llength $cells]} {
    return {}
  }
  return [get_pins -quiet -of_objects $cells -filter "direction == input && name =~ *clk"]
}
