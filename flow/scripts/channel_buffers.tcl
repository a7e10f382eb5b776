# Channel branch buffers
# A net whose loads sit in the mouths of two or more channels of one column
# has no path over the macro pair between them, yet its Steiner tree crosses
# the pair, and global route could not move enough of them (run 010: about
# 7,000 tracks of overflow after 30 passes). Each channel's loads of such a
# net get a buffer on the corridor edge, at the channel's mouth, so that the
# net itself runs in the corridor and every branch stays in its channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# channels from the keep-outs: column, mouth x range and y range
set ::channel_list {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box xMin] == [$core xMin]} {
    set mouth_lo [$box xMax]
    set mouth_hi [expr {[$box xMax] + round($::channel_mouth_um * $dbu)}]
    set side west
  } else {
    set mouth_lo [expr {[$box xMin] - round($::channel_mouth_um * $dbu)}]
    set mouth_hi [$box xMin]
    set side east
  }
  lappend ::channel_list [list $side $mouth_lo $mouth_hi [$box yMin] [$box yMax]]
}
if {[llength $::channel_list] == 0} {
  error "channel buffers: no channel keep-out in the database"
}

proc channel_of {x y} {
  set index 0
  foreach channel $::channel_list {
    lassign $channel side x_lo x_hi y_lo y_hi
    if {$x >= $x_lo && $x <= $x_hi && $y >= $y_lo && $y <= $y_hi} {
      return $index
    }
    incr index
  }
  return -1
}

set inserted 0
set nets_split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver ""
  set groups [dict create]
  set skip 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [channel_of $x $y]
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
      set skip 1
      break
    }
    set channel [channel_of $x $y]
    if {$channel >= 0} {
      dict lappend groups $channel $iterm
    }
  }
  if {$skip} continue
  foreach bterm [$net getBTerms] {
    set driver -1
  }

  # only channels of a column that the net joins twice or more
  set by_side [dict create]
  foreach channel [dict keys $groups] {
    dict lappend by_side [lindex $::channel_list $channel 0] $channel
  }
  set split 0
  dict for {side members} $by_side {
    if {[llength $members] < 2} continue
    foreach channel $members {
      if {$channel == $driver} continue
      lassign [lindex $::channel_list $channel] side x_lo x_hi y_lo y_hi
      set loads [dict get $groups $channel]
      set y_sum 0
      foreach iterm $loads {
        incr y_sum [lindex [[$iterm getInst] getLocation] 1]
      }
      set y [expr {$y_sum / [llength $loads]}]
      set x [expr {$side eq "west" ? $x_hi + round(2.0 * $dbu) : $x_lo - round(8.0 * $dbu)}]
      set name "channel_buffer_$inserted"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set branch [odb::dbNet_create $block "channel_net_$inserted"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
      set split 1
    }
  }
  if {$split} {
    incr nets_split
  }
}
puts "Channels: $inserted branch buffers on $nets_split nets that join two or more channels of a column"
