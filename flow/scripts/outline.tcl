# Core outline, fixed, and the netlist's utilization of it
source $::env(FLOW_SCRIPTS)/plan.tcl

# Cell area before scan replacement, without the synthesis buffers that the
# floorplan removes and without tie cells
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(buf_|tiehi|tielo)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_width $::core_width_um
set core_height $::core_height_um
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# The outline stays with every later freeze, so the netlist must still fill it
# near the planned utilization, and the macro columns must fit its height.
if {abs($utilization - $::env(CORE_UTIL_TARGET)) > 0.01} {
  utl::error FLW 902 "utilization [format %.3f $utilization] of the fixed core is more than 0.01 from $::env(CORE_UTIL_TARGET)"
}
if {abs($core_width / $core_height - $::env(CORE_ASPECT)) > 0.02} {
  utl::error FLW 903 "fixed core aspect [format %.3f [expr {$core_width / $core_height}]] is not $::env(CORE_ASPECT)"
}

# Column heights at the smallest channels
proc column_height {plan channel} {
  set height 0.0
  set count 0
  foreach {role master unit choice orient} $plan {
    set height [expr {$height + [[[plan_macro $master $unit $choice] getMaster] getHeight] / 1e3}]
    incr count
  }
  set pairs [expr {($count + 1) / 2}]
  return [expr {$height + 4 * $channel + ($pairs - 1) * $::back_to_back_um}]
}
set west_min [column_height $::plan_west $::channel_min_west_um]
set east_min [column_height $::plan_east $::channel_min_east_um]
set column_min [expr {max($west_min, $east_min)}]
if {$core_height < $column_min} {
  utl::error FLW 901 "core height [format %.1f $core_height] is below the columns' [format %.1f $column_min]"
}

set core_llx $::die_margin_x
set core_lly $::die_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_llx $core_lly $core_urx $core_ury]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_urx + $::die_margin_x}] [expr {$core_ury + $::die_margin_y}]]

puts "Outline: logic cells $cells, cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
puts "Outline: core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.0f [expr {$core_width * $core_height}]] um2, utilization [format %.3f $utilization]"
puts "Outline: smallest column heights west [format %.1f $west_min], east [format %.1f $east_min] um"
puts "Outline: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
