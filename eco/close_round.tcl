# End of an ECO round: legalize, reroute the edited nets, fill, write the database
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
global_route -end_incremental -allow_congestion -congestion_report_file $stem.congestion.rpt

# Detailed routing
# The router keeps every wire that is left and routes the rest, but it may
# also move neighbouring wires to clear its violations.
set route_args [list -output_drc $stem.drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again. Repair and routing
# are repeated while they lower the count, three times at most.
set antenna_nets [check_antennas]
for {set pass 0} {$pass < 3 && $antenna_nets > 0} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
  set previous $antenna_nets
  set antenna_nets [check_antennas -report_file $stem.antenna.rpt]
  if {$antenna_nets >= $previous} break
}
puts "ECO: $antenna_nets nets break the antenna rule ($start_antenna_nets before the round)"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $stem.odb
write_sdc $stem.sdc
puts "ECO: wrote $stem.odb and $stem.sdc"
