# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_SCRIPTS)/plan.tcl

# Core grid
# TopMetal1 straps are the block's supply pins. TopMetal2 stays free for the SoC.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::tm1_strap_width_um -spacing $::tm1_strap_spacing_um \
  -pitch $::tm1_strap_pitch_um -offset $::tm1_strap_offset_um

# Metal5 runs parallel to the followpins, so the via stacks from the
# followpins to TopMetal1 must pass beside its straps. A strap over or next to
# a followpin blocks every stack along that row and leaves the row unconnected.
# Each strap is therefore centred half a row off the followpins (the offset
# counts to the strap's centre), VDD and VSS are one row apart, and the pitch
# is 16 rows.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.00 -spacing 1.78 -pitch 60.48 -offset 9.45
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4 at their
# east ends. Metal5 straps cross them at a pitch below the shortest pin span
# (19 um of VDDARRAY! on the 64x64 macro) and meet the TopMetal1 straps above.
# The halo is held to half the 2 um row cut beside a macro. At 2 um the followpin of the
# first row beside a macro lost every via stack over the column and fed its
# cells along Metal1 from the corridor alone.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -spacing 2.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
