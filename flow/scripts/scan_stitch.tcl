# Scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set chain_count 6

proc driver_master {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Scan flip-flops, with those behind the test clock mux kept apart
set flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {[string match sg13g2_mux2* [driver_master [[$inst findITerm CLK] getNet]]]} {
    lappend port_flops $entry
  } else {
    lappend flops $entry
  }
}
set total [expr {[llength $flops] + [llength $port_flops]}]
if {$total == 0} {
  error "scan: no scan flip-flops to stitch"
}

# Order within one half slab: bands of rows, alternating in x
proc serpentine {entries band upward} {
  set rows [dict create]
  foreach entry $entries {
    dict lappend rows [expr {int([lindex $entry 2] / $band)}] $entry
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Slabs of equal count across the core, the register port's flip-flops going
# to the chain whose slab holds them
set flops [lsort -integer -index 1 $flops]
set port_x 0
foreach entry $port_flops {
  set port_x [expr {$port_x + [lindex $entry 1]}]
}
set port_chain -1
if {[llength $port_flops]} {
  set port_x [expr {$port_x / [llength $port_flops]}]
  set before 0
  foreach entry $flops {
    if {[lindex $entry 1] < $port_x} {
      incr before
    }
  }
  set port_chain [expr {min($chain_count - 1, $before * $chain_count / $total)}]
}
set band [expr {8 * 3780}]
set start 0
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set size [expr {($k + 1) * $total / $chain_count - $k * $total / $chain_count}]
  if {$k == $port_chain} {
    set size [expr {$size - [llength $port_flops]}]
  }
  set slab [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {[llength $slab] / 2}]
  set west [serpentine [lrange $slab 0 [expr {$half - 1}]] $band 1]
  set east [serpentine [lrange $slab $half end] $band 0]
  set chain {}
  foreach entry $west {
    lappend chain [lindex $entry 0]
  }
  if {$k == $port_chain} {
    lappend chain lockup
    foreach entry [serpentine $port_flops $band 1] {
      lappend chain [lindex $entry 0]
    }
    lappend chain lockup
  }
  foreach entry $east {
    lappend chain [lindex $entry 0]
  }
  lappend chains $chain
}

# The last flip-flop of a chain drives scan_out in functional use, so it has
# to be one that reset sets: a datapath flip-flop without reset left every
# scan_out unknown after reset in the four-state check (run 013). Only about
# one flip-flop in seven has a reset, so the search walks back from the end:
# the nearest one whose name is a control state's among the last 500, else
# the nearest with a reset, is moved to the end. A synchroniser's first stage
# never ends a chain, since the crossing check fails it, and the search stops
# at the register port's lockup latches.
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set master [driver_master [$reset getNet]]
  return [expr {$master ne "" && ![string match sg13g2_tie* $master]}]
}

proc chain_end {chain} {
  set fallback -1
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {$inst eq "lockup"} break
    set name [$inst getName]
    if {[string match *stage1* $name] || ![has_reset $inst]} continue
    if {$last - $i < 500 && [regexp {state|phase|valid|busy|count} $name]} {
      return $i
    }
    if {$fallback < 0} {
      set fallback $i
    }
  }
  return $fallback
}

set fixed {}
foreach chain $chains {
  set end [chain_end $chain]
  if {$end < 0} {
    error "scan: no flip-flop with a reset after the lockup latches of a chain"
  }
  set last [lindex $chain $end]
  set chain [linsert [lreplace $chain $end $end] end $last]
  puts "Scan: chain ends on [$last getName]"
  lappend fixed $chain
}
set chains $fixed

# Stitch
# A lockup latch, open while its clock is low, sits on each side of the
# register port's flip-flops. Their clock comes through the test clock mux,
# so in shift it is skewed against the rest of the tree.
set scan_enable [port_net $block scan_en]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_count 0
for {set k 0} {$k < $chain_count} {incr k} {
  set net [port_net $block "scan_in\[$k\]"]
  set chain [lindex $chains $k]
  set length 0
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set inst [lindex $chain $i]
    if {$inst eq "lockup"} {
      set launch [lindex $chain [expr {$i - 1}]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latch_count"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$latch_count"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$latch_count"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      lassign [$launch getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set net [output_net $block $latch Q]
      incr latch_count
      continue
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst Q]
    incr length
  }

  # scan_out is tied low in the RTL
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
        break
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
  puts "Scan: chain $k, $length flip-flops"
}
global_connect
puts "Scan: $total flip-flops in $chain_count chains, [llength $port_flops] behind the test clock mux, $latch_count lockup latches"
