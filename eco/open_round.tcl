# Start of an ECO round: the previous database, its parasitics, the func constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
# The flow's wire RC, fitted to sign-off's extraction (flow/config.mk)
proc eco_layer_rc {} {
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  } else {
    uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
  }
}
eco_layer_rc
set block [ord::get_db_block]

# Sign-off's parasitics of the previous database, maximum RC at the slow
# corner and minimum RC at the fast one
set spef [dict create slow $::env(ECO_INPUT_SPEF_SLOW) fast $::env(ECO_INPUT_SPEF_FAST)]
dict for {corner file} $spef {
  read_spef -corner $corner $file
}
set ::clock_tree_built 1
# The revision's constraints: eco/constraints at 8.333 ns for the 120 MHz
# revision, flow/constraints at 8.68 ns for the base closure (ECO_SDC_DIR and
# ECO_PERIOD_NS from eco/eco.mk).
read_sdc $::env(ECO_SDC_DIR)/func.sdc
# Port loads from the SDC reach the reduced nets only when the parasitics are
# read again.
dict for {corner file} $spef {
  read_spef -corner $corner $file
}
if {abs([get_property [get_clocks clk] period] - $::env(ECO_PERIOD_NS)) > 1e-6} {
  error "ECO: clk is not at $::env(ECO_PERIOD_NS) ns"
}

proc eco_figures {label} {
  puts [format "ECO %s: setup WNS %.3f ns, TNS %.2f ns (slow); hold %.3f ns (slow), %.3f ns (fast)" $label \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}
eco_figures "before"
set start_antenna_nets [check_antennas]

# Cells and connections before the edits
set start_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getPlacementStatus] $x $y [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# Cells that the round has not edited are locked wherever cells are
# legalized, so that only new and resized cells move.
proc lock_unedited_cells {} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]
        && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_cells {} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
    }
  }
}

remove_fillers
source flow/scripts/route_layers.tcl

# The incremental global route takes the routed wires as blockages: on
# round 0 its original resources were 38% of the unrouted base's on Metal2,
# 37% on Metal3, 65% on Metal4 and 73% on Metal5 (run 031). The shares that
# flow/scripts/route_layers.tcl holds back on an empty die were then taken a
# second time (Metal2 kept a fifth of its tracks), and the round's nets got
# guides round the corridor: in run 030, 480 edited nets were guided more
# than 300 um beyond their pin boxes (2.86 times, median) and routed along
# those guides. A round therefore routes with no shares held back.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}

# Four macro corners held the router's tail in the base route (runs 025
# and 027) and in round 1's route sessions (runs 029 and 030: after pass 10
# of run 030, 187 of 814 markers in one 20 um square at the parent table's
# north-west corner, 90 at its north-east corner, 54 at the accumulator
# sums memory's north-west corner and 27 at track memory 0's). 279 of the
# 440 markers there named a net the round had rerouted, and 161 named only
# nets the router had ripped up beside them (run 031). The global route of
# the round's nets is kept out of a 50 um square round each corner by
# obstructions on every signal layer while it starts; they are removed at
# once, so the database keeps none of them and the wires already there stay.
set hot_corners {
  u_label.u_table.u_macro west
  u_label.u_table.u_macro east
  u_accum.u_sums.u_macro west
  {u_tracker.g_memory\[0\].u_sram.u_macro} west
}
set corner_obstructions {}
set tech [[ord::get_db] getTech]
foreach {macro side} $hot_corners {
  set inst [$block findInst $macro]
  if {$inst eq "NULL"} {
    error "ECO: no macro $macro"
  }
  set box [$inst getBBox]
  set x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set y [$box yMax]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    lappend corner_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x - 25000}] [expr {$y - 25000}] [expr {$x + 25000}] [expr {$y + 25000}]]
  }
}
global_route -start_incremental
foreach obstruction $corner_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "ECO: the round's global route kept out of [expr {[llength $hot_corners] / 2}] macro corners"

# The edited nets get Steiner-tree estimates, and every other net keeps its
# extracted parasitics.
est::set_parasitics_src placement

# Routing stretches the nets a round edits: in run 029 the round's 373 new
# nets were routed 2.18 times their pin-box half perimeter in sum, and those
# of 200 um or more a median 1.90 times (90th percentile 3.46), because they
# go round the SRAM columns, which block every vertical signal layer. Repairs
# judged on plain Steiner estimates left a buf_1 driving 3,897 um (0.869 pF,
# 5.3 ns of slew), and setup 1.1 ns worse after routing than before. So the
# estimate of an edited signal net uses the flow's signal wire RC per unit
# length (fitted to sign-off's extraction since run 032; the platform's
# before) times ECO_WIRE_STRETCH (eco/eco.mk). Estimates from the
# incremental global routes instead stopped insert_buffer with signal 8 and
# repair_design with RSZ-0074 on the routed database (run 029). Clock nets
# keep the flow's clock wire RC.
set ::eco_wire_stretch $::env(ECO_WIRE_STRETCH)
rename set_wire_rc eco_platform_set_wire_rc
proc set_wire_rc {args} {
  if {[lsearch -exact $args -signal] >= 0} {
    foreach key {-resistance -capacitance} {
      set i [lsearch -exact $args $key]
      if {$i < 0} {
        error "ECO: the flow's signal wire RC has no $key"
      }
      lset args [expr {$i + 1}] [expr {[lindex $args [expr {$i + 1}]] * $::eco_wire_stretch}]
    }
    puts "ECO: edited signal nets estimated $::eco_wire_stretch times longer: set_wire_rc $args"
  }
  eco_platform_set_wire_rc {*}$args
}
eco_layer_rc
rename set_wire_rc ""
rename eco_platform_set_wire_rc set_wire_rc
