# Density cap at the middle channel mouths
# The channel of each column nearest the parent table carries the grid banks'
# and the accumulator's nets to it, and its mouth ended at 88 to 90% after
# the repair at global route (run 021). A partial blockage over the inner part
# of that channel and the corridor edge in front of it makes the global placer
# leave a share of the sites free there for the tie, clock, hold and repair
# cells that come after it. The blockages are taken out again after global
# placement, so that the detailed placer and the later stages see none.
source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mouth_cap_percent 70
set mouth_cap_corridor_um 100.0

set table_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $::plan_corridor 1]} {
    set box [$inst getBBox]
    set table_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {$table_y eq ""} {
  error "mouth density: no parent table in the database"
}

# nearest channel keep-out of each column
set nearest [dict create]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set side [expr {[$box xMin] == [$core xMin] ? "west" : "east"}]
  set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $table_y)}]
  if {![dict exists $nearest $side] || $distance < [lindex [dict get $nearest $side] 0]} {
    dict set nearest $side [list $distance [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set mouth [expr {round($::channel_mouth_um * $dbu)}]
set corridor [expr {round($mouth_cap_corridor_um * $dbu)}]
dict for {side channel} $nearest {
  lassign $channel distance x_lo y_lo x_hi y_hi
  if {$side eq "west"} {
    set x_lo $x_hi
    set x_hi [expr {$x_hi + $mouth + $corridor}]
  } else {
    set x_hi $x_lo
    set x_lo [expr {$x_lo - $mouth - $corridor}]
  }
  set cap [odb::dbBlockage_create $block $x_lo $y_lo $x_hi $y_hi]
  $cap setMaxDensity $mouth_cap_percent
  puts [format "Mouth cap: %s channel %.2f %.2f %.2f %.2f um at %d%%" $side \
    [expr {double($x_lo) / $dbu}] [expr {double($y_lo) / $dbu}] \
    [expr {double($x_hi) / $dbu}] [expr {double($y_hi) / $dbu}] $mouth_cap_percent]
}
