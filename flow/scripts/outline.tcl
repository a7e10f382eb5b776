# Core outline from the synthesized netlist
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
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTIL_TARGET)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set core_height [expr {$core_area / $core_width}]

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
  utl::warn FLW 901 "core height [format %.1f $core_height] is below the columns' [format %.1f $column_min], width reduced to keep the utilization"
  set core_height $column_min
  set core_width [expr {$core_area / $core_height}]
}

# Snap to the site and row grid
set core_width [expr {ceil($core_width / $::site_width) * $::site_width}]
set core_height [expr {ceil($core_height / $::row_height) * $::row_height}]
set core_llx $::die_margin_x
set core_lly $::die_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_llx $core_lly $core_urx $core_ury]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_urx + $::die_margin_x}] [expr {$core_ury + $::die_margin_y}]]

puts "Outline: logic cells $cells, cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
puts "Outline: core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.0f [expr {$core_width * $core_height}]] um2, utilization [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts "Outline: smallest column heights west [format %.1f $west_min], east [format %.1f $east_min] um"
puts "Outline: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
