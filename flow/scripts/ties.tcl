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
