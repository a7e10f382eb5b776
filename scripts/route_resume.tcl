# Route stage resumed from the router's checkpoint
# The route stage (ORFS detail_route.tcl with the hook drt_antennas.tcl)
# writes the router's own clean database as 5_2_route_drt.odb before its
# antenna loop. A session that stops during that loop keeps the checkpoint
# and loses the hours of routing before it. This script, run by
# scripts/stage_stamp.py resume, reads the checkpoint with the global-route
# constraints, runs the hook's antenna loop with the router arguments that
# detail_route.tcl builds, and ends the stage as detail_route.tcl does. The
# stage's own scripts are left unchanged, so that a full run still takes the
# stock path; the stamp that a resume writes says it was resumed.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# Router arguments, as detail_route.tcl builds them
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set ::all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

# The antenna loop of drt_antennas.tcl, without its checkpoint
source $::env(FLOW_SCRIPTS)/supplies.tcl
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  source $::env(FLOW_SCRIPTS)/supplies.tcl
  detailed_route {*}$::all_args
  incr antenna_rounds
}
puts "Antenna rounds after detailed routing (resumed from the checkpoint): $antenna_rounds"

# The end of detail_route.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
