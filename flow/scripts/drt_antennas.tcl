# Checkpoint, then antenna repair after detailed routing
# The stock route step writes its database only after the antenna loop, so a
# run that stops during that loop loses hours of routing (run 021). The
# router's own result is written first as 5_2_route_drt.odb. The loop then
# runs as the stock one does (SKIP_ANTENNA_REPAIR_POST_DRT keeps that one
# out), with the router's arguments of this step (::all_args).
source $::env(FLOW_SCRIPTS)/supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  source $::env(FLOW_SCRIPTS)/supplies.tcl
  detailed_route {*}$::all_args
  incr antenna_rounds
}
puts "Antenna rounds after detailed routing: $antenna_rounds"
