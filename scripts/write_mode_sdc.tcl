# Constraints of one mode as read on a final database (run through ORFS make run)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
if {![file exists $::env(VIEW_OUT)] || [file size $::env(VIEW_OUT)] == 0} {
  error "write_mode_sdc: $::env(VIEW_OUT) was not written"
}
puts "write_mode_sdc: [file tail $::env(VIEW_SDC)] written as [file tail $::env(VIEW_OUT)]"
