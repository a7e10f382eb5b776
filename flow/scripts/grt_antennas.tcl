# Antenna repair with a margin at global route
# Run 021's global route was repaired to the rule's own ratio. After detailed
# routing 244 nets still broke it, and the diodes put in there reopened 16,715
# router violations, over an hour of routing. Diodes that go in here, against
# a ratio 20% below the rule's, cost the router nothing extra, because it has
# not yet run.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
source $::env(FLOW_SCRIPTS)/supplies.tcl
