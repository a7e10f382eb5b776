# Label queue registers placed as a block beside the union-find engine
# The union-find engine decides from the parent entries it has just read
# (the parent table, and the accumulator's copy registers by its east memories)
# whether the queue's head is done, and the queue's pop, count and entry
# clock-gate enables follow in the same cycle. Outside itself the queue is fed
# by the neighbour search (its source registers at a mean y of 1,337 um in run
# 035) and feeds the engine (985 um) and the accumulator (598 um), yet the
# placer spread its registers at the north edge (mean y 1,570 um), where the
# die had room, and the path from the accumulator through the engine to the
# gates crossed the die twice (-4.592 ns after the tree). Before the first global placement the queue's 807 registers
# and clock gates are set in rows of a block at half density, one bit of the
# four entries side by side, centred between the engine's reads and the search
# results; the placer builds the rest round them, and the block is released
# to the later stages after global placement (run 037).
proc queue_block_place {cx_um cy_um density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_label.u_queue.* $name]} continue
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]} continue
    # order: bit, then entry, so that one bit of the four entries lies side by side
    set slot 9; set bit 100000
    regexp {g_entry\[([0-9]+)\]} $name -> slot
    regexp {stored\[([0-9]+)\]} $name -> bit
    if {[string match sg13g2_slgcp* [$master getName]]} { set bit -1 }
    lappend members [list $inst $bit $slot]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set members [lsort -integer -index 2 $members]
  set members [lsort -integer -index 1 $members]
  if {[llength $members] < 800} {
    error "queue block: only [llength $members] queue registers"
  }
  set side [expr {sqrt($area / $density)}]
  set width [expr {round($side * 2.0)}]
  set height [expr {round($side / 2.0)}]
  set x_lo [expr {round($cx_um * $dbu) - $width / 2}]
  set x_hi [expr {$x_lo + $width}]
  set y_lo [expr {round($cy_um * $dbu) - $height / 2}]
  set y_hi [expr {$y_lo + $height}]
  # rows in the block, with the fixed cells already in them
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_lo || [$box yMax] > $y_hi} continue
    lappend rows $row
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $y_lo || [$box yMin] >= $y_hi || [$box xMax] <= $x_lo || [$box xMin] >= $x_hi} continue
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set placed 0
  set index 0
  set total [llength $members]
  set per_row [expr {int(ceil(double($total) / [llength $rows]))}]
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set obstacles {}
    if {[dict exists $fixed [$box yMin]]} { set obstacles [dict get $fixed [$box yMin]] }
    set in_row [lrange $members $index [expr {$index + $per_row - 1}]]
    if {[llength $in_row] == 0} break
    set row_area 0
    foreach item $in_row { incr row_area [[[lindex $item 0] getMaster] getWidth] }
    set gap [expr {max(0, ($width - $row_area) / [llength $in_row])}]
    set x [expr {$x_lo + $gap / 2}]
    foreach item $in_row {
      set inst [lindex $item 0]
      set w [[$inst getMaster] getWidth]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach ob $obstacles {
          lassign $ob a b
          if {$x < $b && $x + $w > $a} {
            set x [expr {$origin + (($b - $origin + $site - 1) / $site) * $site}]
            set moved 1
          }
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend obstacles [list $x [expr {$x + $w}]]
      set x [expr {$x + $w + $gap}]
      incr placed
      incr index
    }
  }
  if {$placed != $total} {
    error "queue block: placed $placed of $total registers"
  }
  puts [format "Queue block: %d registers, %.0f um2, in %.1f %.1f %.1f %.1f um" $placed [expr {$area / $dbu / $dbu}] \
    [expr {double($x_lo) / $dbu}] [expr {double($y_lo) / $dbu}] [expr {double($x_hi) / $dbu}] [expr {double($y_hi) / $dbu}]]
}
proc queue_block_release {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_label.u_queue.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "Queue block: $count registers released to the later stages"
}
