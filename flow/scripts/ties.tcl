# Density caps of the global placer only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Tie cells in front of their SRAM pins
# The global placer stays out of the channel keep-outs, so it drags the ties of
# the SRAMs' fixed inputs (byte masks, BIST inputs, A_DLY) to the keep-out
# edge, up to 800 um from their pins, and every such tie net then runs the
# length of the channel. Each tie that feeds only one macro goes back in front
# of its pin, and detailed placement legalizes it there.
set block [ord::get_db_block]
set clearance [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        lappend loads $load
      }
    }
  }
  if {[llength $loads] == 0} continue
  set macro [[lindex $loads 0] getInst]
  if {![[$macro getMaster] isBlock]} continue
  set same 1
  foreach load $loads {
    if {[$load getInst] ne $macro} {
      set same 0
    }
  }
  if {!$same} continue

  set pin [[lindex $loads 0] getBBox]
  set outline [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
    set y [expr {[$outline yMin] - $clearance - $row_height}]
  } else {
    set y [expr {[$outline yMax] + $clearance}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "Ties: $moved tie cells put in front of their SRAM pins"

source $::env(FLOW_SCRIPTS)/plan.tcl
source $::env(FLOW_SCRIPTS)/channel_buffers.tcl
source $::env(FLOW_SCRIPTS)/supplies.tcl

# Shared tie cells
# Floorplanning gives every constant pin a tie cell of its own, about 13,000
# of them, mostly on the RESET_B pins of flip-flops without a reset. Ties of
# one kind within one square of tie_share_um now drive up to eight pins from a
# single cell, and the freed cells are deleted. Ties of SRAM pins stay apart.
set dbu [$block getDbUnitsPerMicron]
set tie_share_um 40.0
set tie_fanout_max 8
set square [expr {round($tie_share_um * $dbu)}]

# ties with standard-cell loads only, by kind and square
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads {}
  set usable 1
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set usable 0
    }
    lappend loads $iterm
  }
  if {!$usable || [llength $loads] == 0 || [llength $loads] >= $tie_fanout_max} continue
  lassign [$inst getLocation] x y
  dict lappend groups [list $master [expr {$x / $square}] [expr {$y / $square}]] \
    [list $y $x $inst $net $loads]
}

set before 0
set deleted 0
foreach key [dict keys $groups] {
  set ties [lsort -integer -index 1 [lsort -integer -index 0 [dict get $groups $key]]]
  incr before [llength $ties]
  set keeper ""
  foreach tie $ties {
    lassign $tie y x inst net loads
    if {$keeper ne "" && [llength $keeper_loads] + [llength $loads] <= $tie_fanout_max} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      lappend keeper_loads {*}$loads
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr deleted
      continue
    }
    set keeper $inst
    set keeper_net $net
    set keeper_loads $loads
  }
}

# kept ties to the middle of their loads
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] < 2 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set x_sum 0
    set y_sum 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    $inst setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
  }
}
puts "Ties: $deleted of $before tie cells with standard-cell loads merged into neighbours (at most $tie_fanout_max pins, $tie_share_um um squares)"
