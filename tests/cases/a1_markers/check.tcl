# Cases of the A1 route's marker reader (flow/a1_markers.tcl), run by
# make a1-cases with tclsh. Each prints its result; a wrong one fails.
source [file join [file dirname [info script]] .. .. .. flow a1_markers.tcl]
set here [file dirname [info script]]
set branch_of [dict create a1_branch_0 u_csr/w_valid_q a1_branch_1 u_csr/rdata_q]

# good.rpt: two joins in either source order, a short to another net, and a
# short of another branch to a net that it does not tap
set markers [a1_read_markers [file join $here good.rpt]]
lassign [a1_split_joins $markers $branch_of] joins others
puts "good.rpt: [llength $markers] markers, [llength $joins] joins, [llength $others] others"
if {[llength $markers] != 4 || [llength $joins] != 2 || [llength $others] != 2} {
  puts "A1 MARKERS FAIL: good.rpt split wrongly"
  exit 1
}
# bad.rpt: a marker whose box has one corner must stop the reader
if {![catch {a1_read_markers [file join $here bad.rpt]} message]} {
  puts "A1 MARKERS FAIL: bad.rpt was read"
  exit 1
}
puts "bad.rpt: $message"
puts "A1 MARKERS PASS"
