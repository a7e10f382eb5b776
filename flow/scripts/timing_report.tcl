# Timing of a placed or later database in func mode at the slow corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
read_sdc flow/constraints/func.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set report $::env(REPORTS_DIR)/timing_[file rootname $::env(TIMING_ODB)]_[string map {. p} $period].rpt
set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
puts [format "Timing: %s at clk %.3f ns, slow corner, WNS %.3f ns, TNS %.2f ns" \
  $::env(TIMING_ODB) $period $wns $tns]

report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
  -format end > $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $report
puts "Timing: paths in $report"

# Violations by unit pair
# Units are the first level of the flat instance names.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return [lindex [split $name /] 0]
}
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set pairs $key [list 1 $slack]
  }
}
set summary {}
dict for {key value} $pairs {
  lappend summary [list $key {*}$value]
}
foreach entry [lsort -real -index 2 $summary] {
  lassign $entry key count worst
  puts [format "Timing: %-40s %6d endpoints, worst %.3f ns" $key $count $worst]
}
