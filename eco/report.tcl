# Timing of an ECO database in one mode, from sign-off's parasitics, at the
# corners of the session: slow and fast (the default), or the typical corner
# in a session of its own (ORFS CORNERS=typ, ECO_REPORT_CORNERS=typ)
# Usage (project root, through ORFS 'make run'): ECO_REPORT_ODB, ECO_REPORT_SPEF_SLOW,
# ECO_REPORT_SPEF_FAST or ECO_REPORT_SPEF_TYP, ECO_REPORT_MODE (func or shift), ECO_REPORT_OUT
# (stem of the .rpt and .json) and ECO_SDC_DIR (the revision's constraints folder)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_REPORT_ODB)
set mode $::env(ECO_REPORT_MODE)
set corners {slow fast}
if {[info exists ::env(ECO_REPORT_CORNERS)]} {
  set corners $::env(ECO_REPORT_CORNERS)
}
if {[lsort [sta::scenes]] ne [lsort $corners]} {
  error "ECO: the session's corners are [sta::scenes], not $corners"
}
set spef [dict create]
foreach corner $corners {
  dict set spef $corner $::env(ECO_REPORT_SPEF_[string toupper $corner])
}
dict for {corner file} $spef {
  read_spef -corner $corner $file
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/$mode.sdc

# Port loads from the SDC reach the reduced nets only when the parasitics are
# read again.
dict for {corner file} $spef {
  read_spef -corner $corner $file
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return [lindex [split $name /] 0]
}

# Misses by unit pair
proc misses {corner side} {
  set pairs [dict create]
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {[dict exists $pairs $key]} {
      lassign [dict get $pairs $key] count worst
      dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set pairs $key [list 1 $slack]
    }
  }
  return $pairs
}

set period [get_property [get_clocks clk] period]
set figures [list "\"mode\": \"$mode\"" [format "\"period_ns\": %.3f" $period]]
set out [open $::env(ECO_REPORT_OUT).rpt w]
foreach corner $corners {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::worst_slack -corner $corner -$side]
    set total [sta::total_negative_slack -corner $corner -$side]
    set pairs [misses $corner $side]
    set count 0
    dict for {key value} $pairs {
      incr count [lindex $value 0]
    }
    lappend figures [format "\"%s_wns_%s_ns\": %.4f" $check $corner $worst]
    lappend figures [format "\"%s_tns_%s_ns\": %.3f" $check $corner $total]
    lappend figures [format "\"%s_misses_%s\": %d" $check $corner $count]
    set line [format "ECO timing: %s %s, %s corner: WNS %.3f ns, TNS %.3f ns, %d endpoints missed" \
      $mode $check $corner $worst $total $count]
    puts $line
    puts $out $line
    set summary {}
    dict for {key value} $pairs {
      lappend summary [list $key {*}$value]
    }
    foreach entry [lsort -real -index 2 $summary] {
      lassign $entry key count worst
      puts $out [format "  %-40s %6d endpoints, worst %.3f ns" $key $count $worst]
    }
  }
}
close $out

foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $::env(ECO_REPORT_OUT).rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 >> $::env(ECO_REPORT_OUT).rpt
}

set json [open $::env(ECO_REPORT_OUT).json w]
puts $json "\{[join $figures {, }]\}"
close $json
puts "ECO timing: figures in $::env(ECO_REPORT_OUT).json"
