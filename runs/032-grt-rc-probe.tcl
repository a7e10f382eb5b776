# Run 032 probe: run 025's global-route database, global route again, timed with the platform's RC and the fitted RC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $::env(FLOW_SCRIPTS)/route_layers.tcl
set_propagated_clock [all_clocks]
global_route -congestion_iterations 30
proc figures {label} {
  estimate_parasitics -global_routing
  puts [format "PROBE %s: setup WNS %.3f ns TNS %.1f ns (slow); hold %.3f (slow) %.3f (fast)" $label \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3
  puts "PROBE $label slew/cap: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
}
source $::env(PLATFORM_DIR)/setRC.tcl
figures platform
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
figures fitted
