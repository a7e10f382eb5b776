# After the tree: SRAM branch, constraints again, then timing repair
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PIANETTE_SDC)
estimate_parasitics -placement

# Clock nets on default rules
# The tree builder gives its root nets a double-spaced rule. In run 032 the
# router kept one short between the root net's Metal2 wire and a signal net
# east of the parent table from pass 28 to pass 49, and only that short, so
# the root nets are routed on the corridor's normal tracks.
set rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
puts "Clock: non-default rule taken off $rule_nets nets"

# Long clock leaves
# Only leaf nets are mended, because a buffer on the trunk or a branch delays
# a whole subtree that the tree builder has balanced. On run 018's placement,
# repair_clock_nets at 300 um put 66 of its 84 buffers there and widened the
# register arrival spread from 0.564 to 1.236 ns at the slow corner (run 023).
# A sink is far when it lies over 250 um from its leaf driver or behind a
# macro, round which the router detours (a capture-clock leaf of the tracker
# spanned 230 um in run 018 and took 1,340 um of global route across the
# track memories). A leaf buffer whose sinks are all far is moved to them,
# and other far sinks get a buffer of their own beside them.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc segment_in_box {box xa ya xb yb} {
  lassign $box left bottom right top
  if {$ya == $yb} {
    return [expr {$ya > $bottom && $ya < $top && max($xa, $xb) > $left && min($xa, $xb) < $right}]
  }
  return [expr {$xa > $left && $xa < $right && max($ya, $yb) > $bottom && min($ya, $yb) < $top}]
}

# Both L-shaped routes between the two points cross a macro
proc behind_macro {boxes xa ya xb yb} {
  set first 0
  set second 0
  foreach box $boxes {
    if {[segment_in_box $box $xa $ya $xb $ya] || [segment_in_box $box $xb $ya $xb $yb]} {
      set first 1
    }
    if {[segment_in_box $box $xa $ya $xa $yb] || [segment_in_box $box $xa $yb $xb $yb]} {
      set second 1
    }
  }
  return [expr {$first && $second}]
}

set dbu [$block getDbUnitsPerMicron]
set leaf_bound [expr {250 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set registers {}
set leaf_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set registers [[$iterm getInst] getName] 1
  if {[$iterm getNet] ne "NULL"} {
    dict set leaf_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}

set moved 0
set leaf_index 0
dict for {name net} $leaf_nets {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} continue
  lassign [pin_point $driver] driver_x driver_y

  # Registers and dummy loads may move behind another buffer
  set far {}
  set sink_count 0
  set movable_count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sink_count
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    if {![dict exists $registers [$inst getName]] && ![string match clkload* [$inst getName]]} continue
    incr movable_count
    lassign [pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $leaf_bound || [behind_macro $macro_boxes $driver_x $driver_y $x $y]} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  if {[llength $far] == 0} continue

  # Every sink far
  set driver_inst [$driver getInst]
  if {[llength $far] == $sink_count && [string match clkbuf* [$driver_inst getName]]} {
    set master [$driver_inst getMaster]
    $driver_inst setLocation [expr {$sum_x / $movable_count - [$master getWidth] / 2}] \
      [expr {$sum_y / $movable_count - [$master getHeight] / 2}]
    $driver_inst setPlacementStatus PLACED
    incr moved
    continue
  }

  # Groups round the farthest sink
  set far [lsort -real -decreasing -index 3 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group [list [lindex $far 0]]
    set rest {}
    foreach item [lrange $far 1 end] {
      lassign $item iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_bound
          && ![behind_macro $macro_boxes $seed_x $seed_y $x $y]} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item iterm x y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name clkleaf_$leaf_index -net_name clkleaf_net_$leaf_index
    [[lindex $group 0 0] getNet] setSigType CLOCK
    incr leaf_index
  }
}
puts "Clock: $moved leaf buffers moved to their sinks, $leaf_index buffers for far sinks"
estimate_parasitics -placement

# Early SRAM branch
# The SRAMs are clocked 0.4 to 0.6 ns ahead of the registers at the slow corner,
# which moves that much of the cycle from the address side, with time to
# spare, to the read side. A buffer for each group of four macros is fed from
# the tree net whose arrival suits that advance, and drives a buffer beside
# each macro's clock pin. With the group buffer wired straight to the four
# clock pins of a column, the pins saw 487 ps of slew at the slow corner on
# run 018's placement (run 023), against 150 ps at the typical corner for
# every clock pin.
set advance_target 0.5
set branch_estimate 0.35
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $advance_target}]
puts [format "Clock: mean register arrival %.3f ns at the slow corner" $register_mean]

proc slow_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}

# Taps only on the ungated tree of clk
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {![regexp {^clknet_[0-9_]+clk(_regs)?$} [[$output getNet] getName]]} continue
  set arrival [slow_arrival "[$inst getName]/X"]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend taps [list [$output getNet] $arrival $x $y]
}

# Groups of four by column, north to south, the parent table with the west
set west {}
set east {}
set split [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2 + 200 * $dbu}]
foreach entry $::sram_clock_pins {
  set inst [lindex $entry 0]
  set clock_pin [$inst findITerm A_CLK]
  set box [$clock_pin getBBox]
  set item [list $inst [$box xMin] [$box yMin]]
  if {[$box xMin] < $split} {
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

# Nearest tap among those whose arrival suits the wanted one
proc choose_tap {taps wanted x y} {
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set cost [expr {abs($arrival - $wanted) * 2.0e6 + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set branches {}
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
  set wanted [expr {$target - $branch_estimate}]
  lassign [choose_tap $taps $wanted $x $y] net arrival

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set branch [odb::dbNet_create $block "sram_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set leaf_index 0
  foreach item $group {
    lassign $item sram pin_x pin_y
    set leaf [odb::dbInst_create $block $buffer_master "sram_clock_leaf_${index}_$leaf_index"]
    set leaf_net [odb::dbNet_create $block "sram_clock_${index}_$leaf_index"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $branch
    [$leaf findITerm X] connect $leaf_net
    [$sram findITerm A_CLK] connect $leaf_net
    $leaf setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $leaf setPlacementStatus PLACED
    incr leaf_index
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend branches [list $buffer $group $x $y $arrival]
  incr index
}
global_connect
detailed_placement

# Each group's advance is measured and its tap moved by the error, twice at most,
# since the branch delay depends on the group's wiring.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  set updated {}
  foreach branch $branches {
    lassign $branch buffer group x y arrival
    set total 0.0
    foreach item $group {
      set inst [lindex $item 0]
      set advance [expr {$register_mean - [slow_arrival "[$inst getName]/A_CLK"]}]
      set total [expr {$total + $advance}]
      if {$pass == 2} {
        puts [format "Clock: %-50s ahead by %.3f ns" [$inst getName] $advance]
      }
    }
    set error [expr {$total / [llength $group] - $advance_target}]
    if {$pass < 2 && abs($error) > 0.05} {
      lassign [choose_tap $taps [expr {$arrival + $error}] $x $y] net arrival
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      incr moved
    }
    lappend updated [list $buffer $group $x $y $arrival]
    if {$pass == 2} {
      puts [format "Clock: %s feeds %d SRAMs, %.3f ns ahead on average" [$buffer getName] [llength $group] [expr {$error + $advance_target}]]
    }
  }
  set branches $updated
  if {$moved == 0 && $pass < 2} {
    set pass 1
  }
}

# Test clock mux: the clk input on a tap of its own
# The flow times the register port on reg_clk, with the mux's clk input cut,
# so the tree builder sees no register behind that input and balanced it as a
# sink of its own: a chain of about 30 delay buffers ahead of it, which made
# the register port's flip-flops 2.9 ns late in shift (run 013, port skew and
# shift hold at reg_req). The input is moved to the tap whose arrival, plus
# the mux and the register port's own tree, lands the flip-flops on the mean
# register arrival; the delay buffers left without a load are removed.
proc slow_arrival_of {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [expr {[dict get $times $clock slow] * 1e9}]
}

proc remove_unloaded_delay_buffers {block net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match delaybuf_* [$driver getName]]} break
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

set front_net [$block findNet u_reg_cdc.front_clk]
if {$front_net eq "NULL"} {
  error "clock: no net u_reg_cdc.front_clk behind the test clock mux"
}
set clock_mux ""
foreach iterm [$front_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_mux [$iterm getInst]
  }
}
if {$clock_mux eq "" || ![string match sg13g2_mux2* [[$clock_mux getMaster] getName]]} {
  error "clock: the driver of u_reg_cdc.front_clk is not the test clock mux"
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set mux_name [$clock_mux getName]
# The register port's sinks through its own tree, timed on reg_clk
proc front_tree_delay {block mux_name} {
  set x_arrival [slow_arrival_of "$mux_name/X" reg_clk]
  set a0_arrival [slow_arrival_of "$mux_name/A0" reg_clk]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match sg13g2_df* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set arrival [slow_arrival_of "[$inst getName]/CLK" reg_clk]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0 || $x_arrival eq "" || $a0_arrival eq ""} {
    error "clock: no reg_clk arrival behind the test clock mux"
  }
  return [list [expr {$total / $count - $a0_arrival}] $count]
}
lassign [front_tree_delay $block $mux_name] mux_and_tree front_count
set old_net [[$clock_mux findITerm A1] getNet]
set wanted [expr {$register_mean - $mux_and_tree}]
puts [format "Clock: register port, %d flip-flops %.3f ns behind the mux input; clk wanted there at %.3f ns (now %.3f ns)" \
  $front_count $mux_and_tree $wanted [slow_arrival "$mux_name/A1"]]
lassign [$clock_mux getLocation] mux_x mux_y
set mux_tap [choose_tap $taps $wanted $mux_x $mux_y]
for {set pass 0} {$pass < 3} {incr pass} {
  lassign $mux_tap net arrival
  [$clock_mux findITerm A1] disconnect
  [$clock_mux findITerm A1] connect $net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set reached [slow_arrival "$mux_name/A1"]
  set error [expr {$reached - $wanted}]
  puts [format "Clock: test clock mux input on %s, clk there at %.3f ns (%+.3f ns)" [$net getName] $reached $error]
  if {abs($error) < 0.05} break
  set mux_tap [choose_tap $taps [expr {$arrival - $error}] $mux_x $mux_y]
  if {[lindex $mux_tap 0] eq $net} break
}
puts "Clock: [remove_unloaded_delay_buffers $block $old_net] delay buffers without a load removed"

# Port budgets follow the finished tree
source $::env(PIANETTE_SDC)
estimate_parasitics -placement
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
