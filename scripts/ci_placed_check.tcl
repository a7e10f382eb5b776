# Globally placed database against its constraints, macros and supplies.
# Usage (project root): ODB=... SDC="flow/constraints/func.sdc flow/constraints/shift.sdc" openroad -exit scripts/ci_placed_check.tcl
# Prints CHECK FAIL lines and exits 1 on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.

set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}

set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {256x64 512x64 512x16 64x64} {
  read_liberty $lib/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
  exit 1
}
set ::env(SIGNOFF_SDC_TCL) [file normalize [file dirname [file readlink [exec which signoff]]]/../sdc.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Object queries that match nothing are failures. OpenSTA reports them
# through its logger, which the Tcl redirect does not catch, so the queries
# are wrapped and their results counted.
set current_sdc ""
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query matched_$query
  proc $query {args} [string map [list QUERY $query] {
    global current_sdc unmatched
    set found [matched_QUERY {*}$args]
    if {[llength $found] == 0 && $current_sdc ne ""} {
      lappend unmatched "$current_sdc: QUERY $args matches nothing"
    }
    return $found
  }]
}

# Constraints, one mode at a time
foreach sdc $::env(SDC) {
  set log [file join [file dirname $::env(ODB)] [file rootname [file tail $sdc]]_read.log]
  set current_sdc $sdc
  sta::redirect_file_begin $log
  set status [catch {read_sdc $sdc} message]
  sta::redirect_file_end
  set current_sdc ""
  foreach message $unmatched {
    fail $message
  }
  set unmatched {}
  if {$status} {
    fail "$sdc: $message"
    continue
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {Warning|Error} $line]} {
      fail "$sdc: $line"
    }
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  set count 0
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$count < 20} {
      fail "$sdc: $line"
    }
    incr count
  }
  puts "CHECK $sdc: check_setup gave $count lines"
}

# Macros: inside the core, on the manufacturing grid, placed, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "CHECK [llength $macros] macros"

# Supplies: every power and ground pin on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      if {$open < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open
    }
  }
}
puts "CHECK $open unconnected supply pins"

if {$failures > 0} {
  puts "CHECK FAIL $failures problems"
  exit 1
}
puts "CHECK PASS"
exit 0
