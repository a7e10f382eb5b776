# Parasitics of a final database, one SPEF a corner (run through ORFS make run)
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The platform has one RC model, which the typical SPEF keeps. The slow and
# fast ones are scaled to sign-off's RC corners, about 11% above and below it.
# adjust_rc scales from the extracted values, not from its last call, so each
# corner gets its own factor.
foreach {corner scale} {typ 1.0 slow 1.11 fast 0.89} {
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  set spef $::env(VIEW_DIR)/pianette_[dict get $::env(VIEW_CORNER_NAMES) $corner].spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extract_spef: $spef was not written"
  }
  puts "extract_spef: $corner corner, RC x$scale, [file tail $spef]"
}
