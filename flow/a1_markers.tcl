# Markers of the A1 scratch route, read from the detailed router's DRC report.
# Plain Tcl, so that the A1 ECO stage sources it and tclsh can run its cases.

# Every marker as {type sources layer x1 y1 x2 y2}, in microns. A marker that
# the pattern does not read is an error, never a skip.
proc a1_read_markers {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set fields [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  set total [regexp -all {violation type:} $text]
  if {[llength $fields] != 8 * $total} {
    error "A1 ECO: read [expr {[llength $fields] / 8}] of $total markers in [file tail $path]"
  }
  set markers {}
  foreach {whole type sources x1 y1 x2 y2 layer} $fields {
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
    lappend markers [list [string trim $type] $names $layer $x1 $y1 $x2 $y2]
  }
  return $markers
}

# The markers split into joins and others. A join has exactly two sources, a
# branch and the net that it taps (branch_of maps a branch to that net): the
# splice makes them one net, so the router's marker between them is no fault.
proc a1_split_joins {markers branch_of} {
  set joins {}
  set others {}
  foreach marker $markers {
    set names [lindex $marker 1]
    set join 0
    if {[llength $names] == 2} {
      lassign $names first second
      foreach {branch net} [list $first $second $second $first] {
        if {[dict exists $branch_of $branch] && [dict get $branch_of $branch] eq $net} {
          set join 1
        }
      }
    }
    if {$join} {
      lappend joins $marker
    } else {
      lappend others $marker
    }
  }
  return [list $joins $others]
}
