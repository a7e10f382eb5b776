# Repair on the routed database, ahead of the fill
# Detailed routing lengthens nets past the global-route estimates that the
# last repair saw (run 013 lost 5 ns of setup and broke 448 slew limits that
# way), so slew, capacitance, setup and hold are judged again on extracted
# parasitics. Touched nets lose their wires and are routed again.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PIANETTE_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics by corner
# Sign-off reads the slow corner with about 11% more RC than nominal and the
# fast corner with about 11% less, so the extraction is scaled the same way.
proc read_routed_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
  write_spef $::env(RESULTS_DIR)/5_2_route_slow.spef
  # adjust_rc scales the extracted values, not the last adjustment
  adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
  write_spef $::env(RESULTS_DIR)/5_2_route_fast.spef
  read_spef -corner slow $::env(RESULTS_DIR)/5_2_route_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_2_route_fast.spef
}

proc report_routed_timing {label} {
  puts [format "Route repair: %s, setup %.3f ns (slow), hold %.3f ns (slow) %.3f ns (fast), TNS %.2f ns" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner slow -max]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_routed_parasitics
report_routed_timing "routed"

# Edited nets take Steiner-tree estimates, the others keep their extraction.
# Trees from the stored route guides stopped repair_timing (RSZ-0074) on run
# 013's routed database.
est::set_parasitics_src placement

# Masters, places and net members before the repair
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  return [lsort $members]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set members_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set members_before [$net getName] [net_members $net]
}

# Resizing and buffering
# The margins cover what the scaled extraction and the flow's timer still
# differ from sign-off by: 30 ps of hold left nothing at sign-off on this kit.
set setup_margin 0.05
set hold_margin 0.03
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FLOW_SCRIPTS)/route_layers.tcl
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/rebuffer_chains.tcl
puts "Route repair: [remove_rebuffer_chains $block] rebuffer cells in strings removed"
repair_design
# Buffer removal crashed repair_timing on the routed database (signal 11 in
# its slew estimate), so setup is mended by sizing, pin swaps and cloning.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Touched nets routed again
# A net is touched when one of its cells changed or moved, or when its
# members changed (a buffer added or removed, pins swapped).
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  set moved [expr {![dict exists $members_before $name] || [dict get $members_before $name] ne [net_members $net]}]
  foreach iterm [$net getITerms] {
    if {$moved} break
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set moved 1
    }
  }
  if {$moved} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "Route repair: [llength $changed] instances added or resized, wires of $touched nets removed"
global_connect
# Congestion is allowed, because an incremental route on run 013's routed
# database stopped with GRT-0116, and the detailed router clears the rest.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt -verbose 1
}
global_connect

read_routed_parasitics
report_routed_timing "repaired"
