# End of an ECO round's edit session: legalize, find the edited nets, remove
# their wires and route them globally; eco/route_round.tcl routes them in
# detail in a session of its own
set stem $::env(ECO_OUTPUT)

# Legalization
lock_unedited_cells
detailed_placement
unlock_cells
check_placement -verbose
eco_figures "edited"

# Nets whose pins changed or moved
set added 0
set resized 0
set moved 0
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } else {
    lassign [dict get $start_cells $name] start_master status start_x start_y start_orient
    if {$master ne $start_master} {
      incr resized
    } elseif {[list $x $y [$inst getOrient]] ne [list $start_x $start_y $start_orient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $added cells added, $resized resized, $moved moved; [dict size $reroute] nets to route, $destroyed wires removed here"

# Congestion is allowed here, because the incremental route stopped with
# GRT-0116 on run 013's database, and the detailed router clears what is left.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $stem.congestion.rpt
# The database before detailed routing, with the edited nets' guides: the
# round's route session (eco/route_round.tcl) starts from it, so that the
# router can be run again without the edits (run 029). The antenna count
# before the round goes with it.
write_db $stem.grt.odb
write_sdc $stem.sdc
set out [open $stem.grt.txt w]
puts $out "antenna_nets_before $start_antenna_nets"
close $out
puts "ECO: wrote $stem.grt.odb and $stem.sdc"
