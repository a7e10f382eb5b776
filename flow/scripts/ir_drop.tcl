# Static drop on both rails of a placed or later database, in func mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(IR_ODB)
read_sdc flow/constraints/func.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Switching activity
# A fifth of the inputs toggle each cycle, and the registers follow from the
# logic. The SRAMs are read or written every cycle.
set_power_activity -input -activity 0.2
report_power -corner $::env(IR_CORNER)

# The TopMetal1 straps are the block's supply pins, so the whole top layer feeds.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $::env(IR_CORNER) -source_type FULL \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
