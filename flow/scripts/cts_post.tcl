# After the tree: SRAM branch, constraints again, then timing repair
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PIANETTE_SDC)
estimate_parasitics -placement

# Early SRAM branch
# The SRAMs are clocked 0.4 to 0.6 ns ahead of the registers at the slow corner,
# which moves that much of the cycle from the address side, with time to
# spare, to the read side. A buffer for each group of four macros is fed from
# the tree net whose arrival suits the lead.
set lead_target 0.5
set branch_estimate 0.25
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $lead_target}]

proc slow_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e9}]
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend taps [list [$output getNet] [slow_arrival "[$inst getName]/X"] $x $y]
}

set west {}
set east {}
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
foreach entry $::sram_clock_pins {
  set inst [lindex $entry 0]
  set clock_pin [$inst findITerm A_CLK]
  set box [$clock_pin getBBox]
  set item [list $inst [$box xMin] [$box yMin]]
  if {[$box xMin] < $middle + 200000} {
    lappend west $item
  } else {
    lappend east $item
  }
}
set groups {}
foreach column [list $west $east] {
  set column [lsort -integer -index 2 $column]
  for {set i 0} {$i < [llength $column]} {incr i 4} {
    lappend groups [lrange $column $i [expr {$i + 3}]]
  }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach group $groups {
  set sum_x 0
  set sum_y 0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]

  # Nearest tap among those whose arrival suits the target
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set error [expr {abs($arrival + $branch_estimate - $target)}]
    set cost [expr {$error * 2.0e6 + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  lassign $best net arrival

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set branch [odb::dbNet_create $block "sram_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach item $group {
    [[lindex $item 0] findITerm A_CLK] connect $branch
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock: SRAM group %d of %d fed from %s (arrival %.3f ns)" $index [llength $group] [$net getName] $arrival]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Lead of each SRAM at the slow corner
foreach entry $::sram_clock_pins {
  set inst [lindex $entry 0]
  set lead [expr {$register_mean - [slow_arrival "[$inst getName]/A_CLK"]}]
  puts [format "Clock: %-45s lead %.3f ns" [$inst getName] $lead]
}

# Port budgets follow the finished tree
source $::env(PIANETTE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
