# The ECO route session's marker reader (eco/markers.tcl) must read a good
# report of the detailed router and stop on a report with a line it does not
# understand and on a missing one, since either would leave markers uncounted.
# Usage (project root): openroad -no_init -exit tests/cases/markers_bad/run.tcl
source eco/markers.tcl
set dir tests/cases/markers_bad
set failures 0

lassign [read_markers $dir/good.rpt] count nets
set expected [lsort {_020377_ {u_neighbor.g_bank\[0\].u_bank.doppler_low\[0\]} VDD net52754}]
if {$count != 3 || [lsort $nets] ne $expected} {
  puts "markers_bad: the good report read as $count markers on {$nets}"
  incr failures
}
foreach case {bad.rpt missing.rpt} {
  if {[catch {read_markers $dir/$case} message]} {
    puts "markers_bad: $case refused: $message"
  } else {
    puts "markers_bad: $case was read as [lindex $message 0] markers"
    incr failures
  }
}
if {$failures} {
  puts "markers_bad: FAIL"
  exit 1
}
puts "markers_bad: refused as expected"
