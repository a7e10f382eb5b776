# Strings of rebuffer cells
# repair_timing can leave strings of rebuffer cells, each driving only the
# next, on a path it then fails to mend (the accumulator reciprocal's
# remainder stages had 18 such cells, about 2 ns, after run 018's global-route
# repair). It works around such a string and never through it, so strings of
# three or more are removed before the next repair.
proc remove_rebuffer_chains {block} {
  set next_cell [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend sinks [$term getInst]
      }
    }
    if {[llength $sinks] == 1 && [llength [$net getBTerms]] == 0
        && [string match rebuffer* [[lindex $sinks 0] getName]]} {
      dict set next_cell [$inst getName] [[lindex $sinks 0] getName]
      dict set has_previous [[lindex $sinks 0] getName] 1
    }
  }

  set chain_cells {}
  dict for {first second} $next_cell {
    if {[dict exists $has_previous $first]} continue
    set chain [list $first]
    while {[dict exists $next_cell [lindex $chain end]]} {
      lappend chain [dict get $next_cell [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      puts "Rebuffer chain: [llength $chain] cells from $first"
      lappend chain_cells {*}$chain
    }
  }

  # remove_buffers with no argument would strip every buffer, the clock tree too.
  if {[llength $chain_cells] > 0} {
    remove_buffers {*}[get_cells $chain_cells]
  }
  return [llength $chain_cells]
}
