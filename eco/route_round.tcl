# Route session of an ECO round: detailed routing of the edited nets from the
# round's global-route database (written by eco/close_round.tcl), antenna
# repair, fill, and the round's database.
#
# Environment: ECO_OUTPUT (the round's stem), ECO_ROUTE_END_ITERATION (the
# router's passes in its first call), ECO_ROUTE_LEGS and ECO_LEG_END_ITERATION
# (the calls after the first that reroute the nets the router has left in
# violation, and their passes).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem $::env(ECO_OUTPUT)
read_db $stem.grt.odb
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]

set before_file [open $stem.grt.txt]
lassign [split [string trim [read $before_file]]] key start_antenna_nets
close $before_file
if {$key ne "antenna_nets_before" || ![string is integer -strict $start_antenna_nets]} {
  error "ECO: $stem.grt.txt has no antenna count"
}

source eco/markers.tcl

# Detailed routing, with a marker report after every pass so that the
# router's tail can be located while it runs (run 029). The router keeps
# every wire that is left and routes the rest, but it may also move
# neighbouring wires to clear its violations.
set route_args [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
detailed_route -output_drc $stem.drc.rpt -drc_report_iter_step 1 {*}$route_args
lassign [read_markers $stem.drc.rpt] markers marker_nets
puts "ECO: the router left $markers markers on [llength $marker_nets] nets"
write_db $stem.route.odb

# Router legs. In run 028's trial the router kept the same 13 markers from
# its 35th pass to its 60th: its later passes only search again inside the
# guides it was given. A leg gives the nets named by the markers new global
# routes and routes them again in detail. Power nets are not touched.
source flow/scripts/route_layers.tcl
for {set leg 1} {$markers > 0 && $leg <= $::env(ECO_ROUTE_LEGS)} {incr leg} {
  global_route -start_incremental
  set destroyed 0
  foreach name $marker_nets {
    # The database keeps the escapes of bus brackets in its names, as the
    # report does.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "ECO: marker net $name is not in the database"
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO leg $leg: $destroyed wires removed"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $stem.leg$leg.drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(ECO_LEG_END_ITERATION) -verbose 1
  lassign [read_markers $stem.leg$leg.drc.rpt] markers marker_nets
  puts "ECO leg $leg: the router left $markers markers on [llength $marker_nets] nets"
}

# Rerouted long nets can break the antenna rule again. Repair and routing
# are repeated while they lower the count, three times at most.
set antenna_nets [check_antennas]
for {set pass 0} {$pass < 3 && $antenna_nets > 0} {incr pass} {
  repair_antennas
  detailed_route -output_drc $stem.antenna$pass.drc.rpt \
    -droute_end_iter $::env(ECO_LEG_END_ITERATION) -verbose 1
  lassign [read_markers $stem.antenna$pass.drc.rpt] markers marker_nets
  set previous $antenna_nets
  set antenna_nets [check_antennas -report_file $stem.antenna.rpt]
  if {$antenna_nets >= $previous} break
}
puts "ECO: $antenna_nets nets break the antenna rule ($start_antenna_nets before the round)"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $stem.odb
set out [open $stem.route.txt w]
puts $out "router_markers $markers"
puts $out "antenna_nets $antenna_nets"
close $out
puts "ECO: wrote $stem.odb; $markers router markers left"
