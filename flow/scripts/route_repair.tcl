# Routed timing on extracted parasitics, ahead of the fill
# This hook repaired the routed database until a trial on run 013 (run 026):
# once the touched nets had lost their wires, the router laid their new
# wires across the kept ones, 1,871,244 violations after its first pass and
# 3 h 45 min for that pass. It now only extracts and reports, so that the
# fill stage shows where the routed database stands. The last misses are
# mended by the ECO rounds in eco/, and the hook keeps its name until the
# flow settings change, because a change there rebuilds every stage.
set ::clock_tree_built 1
source $::env(PIANETTE_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics by corner
# Sign-off reads the slow corner with about 11% more RC than nominal and the
# fast corner with about 11% less, so the extraction is scaled the same way.
# adjust_rc scales the extracted values, not the last adjustment.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(RESULTS_DIR)/5_2_route_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $::env(RESULTS_DIR)/5_2_route_fast.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_2_route_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_route_fast.spef

# Report
puts [format "Routed: setup %.3f ns (slow), hold %.3f ns (slow) %.3f ns (fast), TNS %.2f ns" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner slow -max]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
