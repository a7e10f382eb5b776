# Macro columns and the parent table
source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc snap {value} {
  return [expr {round($value * 100.0) / 100.0}]
}

# The SRAM pins are 0.26 um squares 0.13 um inside the edge that faces the
# channel. A macro is moved down, by less than one pitch, until their centre
# lies on a horizontal track (0.42 um from the die's origin): in run 013 the
# pins of grid banks 0, 3, 6, 7 and the parent table missed the tracks.
set ::pin_inset_um 0.13
set ::track_pitch_y_um 0.42
proc on_track {y macro_height orient} {
  set pin [expr {$orient eq "MX" ? $macro_height - $::pin_inset_um : $::pin_inset_um}]
  set tracks [expr {floor(($y + $pin) / $::track_pitch_y_um + 1e-6)}]
  return [snap [expr {$tracks * $::track_pitch_y_um - $pin}]]
}

# Stack one column from the north edge. Macros go in pairs that face one
# channel, and a single last macro faces a channel along the south edge.
proc place_column {plan side core_llx core_lly core_urx core_ury} {
  set insts {}
  set height 0.0
  foreach {role master unit choice orient} $plan {
    set inst [plan_macro $master $unit $choice]
    lappend insts [list $role $inst $orient]
    set height [expr {$height + [[$inst getMaster] getHeight] / 1e3}]
  }
  set count [llength $insts]
  set pairs [expr {($count + 1) / 2}]
  set channel [expr {($core_ury - $core_lly - $height - ($pairs - 1) * $::back_to_back_um) / 4.0}]
  set minimum [set ::channel_min_${side}_um]
  if {$channel < $minimum} {
    error "macro plan: $side channels of [format %.1f $channel] um are below $minimum um"
  }
  puts "Macros: $side column, $count macros, channels of [format %.2f $channel] um"

  set top $core_ury
  set index 0
  foreach entry $insts {
    lassign $entry role inst orient
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / 1e3}]
    set macro_height [expr {[$master getHeight] / 1e3}]
    set x [expr {$side eq "west" ? $core_llx : $core_urx - $width}]
    set y [on_track [expr {$top - $macro_height}] $macro_height $orient]
    while {$y < $core_lly - 1e-6} {
      # The last macro stands on the core's edge: up to a track inside it
      set y [snap [expr {$y + $::track_pitch_y_um}]]
    }
    if {$index % 2 == 0} {
      set top [expr {$y - $channel}]
    } else {
      set top [expr {$y - $::back_to_back_um}]
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macros: %-20s %-8s %-2s at (%.2f, %.2f)  %s" $role $side $orient [snap $x] [snap $y] [$inst getName]]
    incr index
  }
}

place_column $::plan_west west $core_llx $core_lly $core_urx $core_ury
place_column $::plan_east east $core_llx $core_lly $core_urx $core_ury

# Clearance of a vertical line at x from the nearest TopMetal1 strap edge of
# the core grid (negative inside a strap)
proc strap_clearance {x core_llx} {
  set first [expr {$core_llx + $::tm1_strap_offset_um - $::tm1_strap_width_um / 2.0}]
  set pair [expr {2.0 * $::tm1_strap_width_um + $::tm1_strap_spacing_um}]
  set phase [expr {fmod($x - $first, $::tm1_strap_pitch_um)}]
  if {$phase < 0} {
    set phase [expr {$phase + $::tm1_strap_pitch_um}]
  }
  if {$phase <= $pair} {
    return [expr {-min($phase, $pair - $phase)}]
  }
  return [expr {min($phase - $pair, $::tm1_strap_pitch_um - $phase)}]
}

# Parent table in the corridor
# Its vertical edges stand clear of the core grid's TopMetal1 straps. Centred
# in the corridor, a strap's via stacks stood 0.48 um from its west edge and
# another strap crossed its east edge, so no vertical track ran beside the
# macro at either corner, and the router's last violations of runs 025 and
# 031 sat at its north-west corner (run 031). The table moves from the
# corridor's middle by whole vertical track pitches (0.48 um, so that its pins
# keep their place on the tracks) to the position within one strap pitch
# whose nearer edge is farthest from any strap.
foreach {role master unit choice orient} $::plan_corridor {
  set inst [plan_macro $master $unit $choice]
  set width [expr {[[$inst getMaster] getWidth] / 1e3}]
  set height [expr {[[$inst getMaster] getHeight] / 1e3}]
  set centred [expr {($core_llx + $core_urx - $width) / 2.0}]
  set best_x $centred
  set best_clearance -1e9
  set steps [expr {int(ceil($::tm1_strap_pitch_um / 2.0 / $::site_width))}]
  for {set k 0} {$k <= $steps} {incr k} {
    foreach sign {-1 1} {
      set x [expr {$centred + $sign * $k * $::site_width}]
      set clearance [expr {min([strap_clearance $x $core_llx], [strap_clearance [expr {$x + $width}] $core_llx])}]
      if {$clearance > $best_clearance + 1e-6} {
        set best_x $x
        set best_clearance $clearance
      }
    }
  }
  set x [snap $best_x]
  puts [format "Macros: %s moved %.2f um from the corridor's middle, edges %.2f and %.2f um clear of the TopMetal1 straps" \
    $role [expr {$x - $centred}] [strap_clearance $x $core_llx] [strap_clearance [expr {$x + $width}] $core_llx]]
  set y [on_track [expr {($core_lly + $core_ury - $height) / 2.0}] $height $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-20s %-8s %-2s at (%.2f, %.2f)  %s" $role corridor $orient $x $y [$inst getName]]
}

# Channel keep-outs
# The logic that reads and feeds a bank belongs at its channel's mouth in the
# corridor. Left free, the global placer spreads it along the whole channel,
# and the nets that join two channels of one column then have to cross the
# macro pair between them, where no vertical layer is free (run 007: about
# 20,000 tracks of global-route overflow over the columns). A soft blockage
# over each channel's outer part keeps the global placer out and still lets
# repair buffers in. The keep-out reaches the core edge, because any open
# strip there fills with unrelated logic (run 009: a tracker divider stage
# spread from the west edge to the corridor).
proc channel_keepouts {side core_llx core_lly core_urx core_ury} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set column_width 0.0
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_lo [expr {[$box xMin] / double($dbu)}]
    set x_hi [expr {[$box xMax] / double($dbu)}]
    set in_column [expr {$side eq "west" ? abs($x_lo - $core_llx) < 0.5 : abs($x_hi - $core_urx) < 0.5}]
    if {!$in_column} continue
    set column_width [expr {max($column_width, $x_hi - $x_lo)}]
    lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set spans [lsort -real -index 0 $spans]
  set bottom $core_lly
  set gaps {}
  foreach span $spans {
    lassign $span y_lo y_hi
    if {$y_lo - $bottom > $::channel_keepout_min_gap_um} {
      lappend gaps [list $bottom $y_lo]
    }
    set bottom [expr {max($bottom, $y_hi)}]
  }
  if {$core_ury - $bottom > $::channel_keepout_min_gap_um} {
    lappend gaps [list $bottom $core_ury]
  }
  set depth [expr {$column_width - $::channel_mouth_um}]
  if {$side eq "west"} {
    set x_lo $core_llx
    set x_hi [expr {$core_llx + $depth}]
  } else {
    set x_lo [expr {$core_urx - $depth}]
    set x_hi $core_urx
  }
  foreach gap $gaps {
    lassign $gap y_lo y_hi
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x_lo * $dbu)}] [expr {round($y_lo * $dbu)}] \
      [expr {round($x_hi * $dbu)}] [expr {round($y_hi * $dbu)}]]
    $blockage setSoft
    puts [format "Macros: %s channel keep-out (%.2f, %.2f) to (%.2f, %.2f)" $side $x_lo $y_lo $x_hi $y_hi]
  }
  if {[llength $gaps] == 0} {
    error "macro plan: no channel found in the $side column"
  }
}

channel_keepouts west $core_llx $core_lly $core_urx $core_ury
channel_keepouts east $core_llx $core_lly $core_urx $core_ury
