# Reading the detailed router's marker report (eco/route_round.tcl); seen to
# fail on bad reports by tests/cases/markers_bad (make check-markers-fault).

# The router's marker report: the number of markers and the signal nets they
# name. A report that is missing or holds a line that is not understood
# stops the round.
proc read_markers {report} {
  if {![file exists $report]} {
    error "ECO: the router wrote no marker report $report"
  }
  set count 0
  set nets [dict create]
  set in [open $report]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match "net:*" $source]} {
          dict set nets [string range $source 4 end] 1
        }
      }
    } elseif {![string match "bbox = *" $line] && ![string match "cuts = *" $line]} {
      close $in
      error "ECO: line not understood in $report: $line"
    }
  }
  close $in
  return [list $count [dict keys $nets]]
}
