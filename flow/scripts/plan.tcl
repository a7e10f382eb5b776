# Macro columns, north to south: role, master, owning unit, choice, orientation.
# The choice is an index into the unit's macros of that master in natural
# order of their names, or a pattern on the instance name.
set ::plan_west {
  detection_list      RM_IHPSG13_1P_512x64_c2_bm_bist u_ingest   0        R0
  grid_bank_0         RM_IHPSG13_1P_256x64_c2_bm_bist u_neighbor 0        MX
  grid_bank_1         RM_IHPSG13_1P_256x64_c2_bm_bist u_neighbor 1        R0
  grid_bank_2         RM_IHPSG13_1P_256x64_c2_bm_bist u_neighbor 2        MX
  grid_bank_3         RM_IHPSG13_1P_256x64_c2_bm_bist u_neighbor 3        R0
  grid_bank_4         RM_IHPSG13_1P_256x64_c2_bm_bist u_neighbor 4        MX
  grid_bank_5         RM_IHPSG13_1P_256x64_c2_bm_bist u_neighbor 5        R0
}
set ::plan_east {
  grid_bank_6         RM_IHPSG13_1P_256x64_c2_bm_bist u_neighbor 6        R0
  grid_bank_7         RM_IHPSG13_1P_256x64_c2_bm_bist u_neighbor 7        MX
  grid_bank_8         RM_IHPSG13_1P_256x64_c2_bm_bist u_neighbor 8        R0
  accumulator_sums    RM_IHPSG13_1P_256x64_c2_bm_bist u_accum    *sum*    MX
  accumulator_extents RM_IHPSG13_1P_256x64_c2_bm_bist u_accum    *ext*    R0
  track_state         RM_IHPSG13_1P_64x64_c2_bm_bist  u_tracker  0        MX
  track_covariance    RM_IHPSG13_1P_64x64_c2_bm_bist  u_tracker  1        R0
  track_gate_terms    RM_IHPSG13_1P_64x64_c2_bm_bist  u_tracker  2        MX
}
set ::plan_corridor {
  parent_table        RM_IHPSG13_1P_512x16_c2_bm_bist u_label    0        R0
}

# Clearance between macros that stand back to back. The kit's GDS has Metal2
# line ends 0.025 um from the edge opposite the pins, so the NWell and Metal2
# spacing of two such edges needs more than the LEF outlines show.
set ::back_to_back_um 1.8

# Smallest pin channel of each column, from the nets each channel carries
set ::channel_min_west_um 135.0
set ::channel_min_east_um 125.0

# Core grid's TopMetal1 straps (pdn.tcl): a VSS and a VDD strap each pitch,
# the first VSS strap's centre at the offset from the core's west edge. Their
# via stacks reach down to Metal1 at every row and take every vertical track
# they stand on.
set ::tm1_strap_width_um 4.0
set ::tm1_strap_spacing_um 4.0
set ::tm1_strap_pitch_um 60.0
set ::tm1_strap_offset_um 20.0

# Core outline, fixed at the first RTL freeze (630f4a7): 56% utilization at
# 1.6:1 of that commit's synthesized netlist, on the site and row grid
set ::core_width_um 2682.72
set ::core_height_um 1678.32

# Die margin around the core, on the site and track grid
set ::die_margin_x 7.68
set ::die_margin_y 7.56
set ::site_width 0.48
set ::row_height 3.78

# Find the plan's macros in the database, by master and hierarchy
proc plan_macro {master unit choice} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    if {![string match "$unit\[./\]*" $name]} continue
    lappend found $name
  }
  set found [lsort -dictionary $found]
  if {[string is integer -strict $choice]} {
    set name [lindex $found $choice]
  } else {
    set name [lsearch -inline -all $found $choice]
    if {[llength $name] != 1} {
      error "macro plan: '$choice' under $unit matches [llength $name] of {$found}"
    }
  }
  if {$name eq ""} {
    error "macro plan: no $master number $choice under $unit (found {$found})"
  }
  return [[ord::get_db_block] findInst $name]
}

# Channel keep-outs: the open mouth at the corridor, and the smallest gap
# between macros that counts as a channel
# With a 300 um mouth the placer packed the corridor to over 70% in a third of
# its area and detailed routing stalled on Metal2 (run 012). A 500 um mouth
# still routes globally with no overflow, while 680 um did not (run 013).
set ::channel_mouth_um 500.0
set ::channel_keepout_min_gap_um 20.0
