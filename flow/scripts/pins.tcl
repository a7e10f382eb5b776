# Pins by edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_llx + $core_urx) / 2.0}]

# Column spans and channels from the placed macros
set west_edge $core_llx
set east_edge $core_urx
set west_spans {}
set east_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set span [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
  if {$llx - $core_llx < 1.0} {
    lappend west_spans $span
    set west_edge [expr {max($west_edge, $urx)}]
  } elseif {$core_urx - $urx < 1.0} {
    lappend east_spans $span
    set east_edge [expr {min($east_edge, $llx)}]
  }
}

proc channels {spans bottom top} {
  set found {}
  set y $bottom
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low - $y > 20.0} {
      lappend found [list [expr {$y + 5.0}] [expr {$low - 5.0}]]
    }
    set y $high
  }
  if {$top - $y > 20.0} {
    lappend found [list [expr {$y + 5.0}] [expr {$top - 5.0}]]
  }
  return $found
}

# Channels that the macros of one unit face
proc facing {ranges spans pattern} {
  set found {}
  foreach range $ranges {
    lassign $range low high
    foreach span $spans {
      lassign $span bottom top name
      if {![string match $pattern $name]} continue
      if {abs($top - ($low - 5.0)) < 1.0 || abs($bottom - ($high + 5.0)) < 1.0} {
        lappend found $range
        break
      }
    }
  }
  if {![llength $found]} {
    error "pins: no channel faces $pattern"
  }
  return $found
}

# Spread a list of pins over the channels of one edge
proc pins_to_channels {edge names ranges} {
  set count [llength $ranges]
  set share [expr {int(ceil([llength $names] / double($count)))}]
  for {set i 0} {$i < $count} {incr i} {
    set group [lrange $names [expr {$i * $share}] [expr {($i + 1) * $share - 1}]]
    if {![llength $group]} continue
    lassign [lindex $ranges $i] low high
    set_io_pin_constraint -pin_names $group -region [format "%s:%.2f-%.2f" $edge $low $high]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_property $port name]
    }
  }
  return [lsort -dictionary -unique $names]
}

# West and east pins sit in front of the channels, since the macros leave only
# Metal5 free over them. Each stream goes to the channels where its logic
# sits: the detection input to the channel of the detection list, the object
# output and the safety flags to those of the track memories. A port in any
# other channel has its net cross the column over the macros, where no
# vertical layer is free.
set west_channels [channels $west_spans $core_lly $core_ury]
set east_channels [channels $east_spans $core_lly $core_ury]
set input_channels [facing $west_channels $west_spans u_ingest.*]
set output_channels [facing $east_channels $east_spans u_tracker.*]

pins_to_channels left [port_names {det_*}] $input_channels
pins_to_channels right [port_names {obj_* safety_*}] $output_channels

set corridor_low [expr {$west_edge + 20.0}]
set corridor_high [expr {$east_edge - 20.0}]
set_io_pin_constraint -pin_names {clk} \
  -region [format "top:%.2f-%.2f" [expr {$middle - 10.0}] [expr {$middle + 10.0}]]
set_io_pin_constraint -pin_names [port_names {rst_n reg_clk reg_rst_n reg_*}] \
  -region [format "top:%.2f-%.2f" $corridor_low $corridor_high]
set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in* scan_out*}] \
  -region [format "bottom:%.2f-%.2f" $corridor_low $corridor_high]

puts "Pins: west channels $west_channels"
puts "Pins: east channels $east_channels"
puts "Pins: detection input in $input_channels, object output in $output_channels"
puts "Pins: corridor [format %.2f $corridor_low] to [format %.2f $corridor_high]"
