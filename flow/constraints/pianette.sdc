# Shared constraints of the func, shift and flow modes, chosen by ::pianette_mode

set mode $::pianette_mode
set shift [expr {$mode eq "shift"}]
set clk_period [expr {$shift ? 40.0 : 8.68}]
if {!$shift && [info exists ::env(CLK_PERIOD_NS)]} {
  set clk_period $::env(CLK_PERIOD_NS)
}
set reg_clk_period 20.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# In shift the register-port flip-flops take clk through the test clock mux,
# and reg_clk, defined at the shift period, reaches no register.
if {$shift} {
  set reg_clk_period $clk_period
}
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_clk_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test controls
# Functional use holds both test controls low, and shift holds both high. The
# flow leaves scan_en free, so that the chains get hold repair, and keeps
# test_mode low, so that the register port is clocked as in functional use.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# The timer does not sensitize the test clock mux by case analysis, so the
# input that test_mode deselects is cut by hand. The other mode's cut is
# lifted first, because a session that reads func and then shift keeps both
# and would leave the register-port front end with no clock.
set clock_mux [get_cells *clock_mux.u_cell]
if {$shift} {
  unset_disable_timing -from A1 -to X $clock_mux
  # reg_clk input of the test clock mux, deselected in shift
  set_disable_timing -from A0 -to X $clock_mux
} else {
  unset_disable_timing -from A0 -to X $clock_mux
  # clk input of the test clock mux, deselected in func and the flow
  set_disable_timing -from A1 -to X $clock_mux
}

# Port drivers and loads
set inputs_all [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $inputs_all
set_load 0.020 $inputs_all
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_TCL)
}
set clk_ref [at_mean_arrival clk]
set reg_ref [expr {$shift ? $clk_ref : [at_mean_arrival reg_clk]}]
set reg_period $reg_clk_period

# Detection stream, west edge
set det_in [get_ports {det_valid det_data[*] det_last det_null}]
set_input_delay {*}$clk_ref -max [expr {0.40 * $clk_period}] $det_in
set_input_delay {*}$clk_ref -min 0.0 $det_in
set_output_delay {*}$clk_ref -max [expr {0.40 * $clk_period}] [get_ports det_ready]
set_output_delay {*}$clk_ref -min 0.0 [get_ports det_ready]

# Object stream, east edge
set obj_out [get_ports {obj_valid obj_data[*] obj_last}]
set_input_delay {*}$clk_ref -max [expr {0.50 * $clk_period}] [get_ports obj_ready]
set_input_delay {*}$clk_ref -min 0.0 [get_ports obj_ready]
set_output_delay {*}$clk_ref -max [expr {0.50 * $clk_period}] $obj_out
set_output_delay {*}$clk_ref -min 0.0 $obj_out

# Safety flags, east edge
set safety_out [get_ports {safety_error safety_corrected}]
set_output_delay {*}$clk_ref -max [expr {0.55 * $clk_period}] $safety_out
set_output_delay {*}$clk_ref -min 0.0 $safety_out

# Register port, north edge
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_ref -max [expr {0.45 * $reg_period}] $reg_in
set_input_delay {*}$reg_ref -min 0.0 $reg_in
set_output_delay {*}$reg_ref -max [expr {0.45 * $reg_period}] $reg_out
set_output_delay {*}$reg_ref -min 0.0 $reg_out

# Scan ports, south edge
# The tester drives and strobes the scan pins at 40% of the clk period of the
# mode. In the flow this holds the scan_en tree and the chain ends to the
# functional clock.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_ref -max [expr {0.40 * $clk_period}] $scan_inputs
set_input_delay {*}$clk_ref -min 0.0 $scan_inputs
set_output_delay {*}$clk_ref -max [expr {0.40 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {scan_out[*]}]

# In the flow the register port runs on reg_clk, but in shift its flip-flops
# take clk through the test clock mux, so scan_en is not a crossing there.
if {$mode eq "flow"} {
  set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# Asynchronous resets
# Each reset is asserted at once and released through a synchroniser in its own
# domain, so only a bound on its spread is needed. In shift the test reset
# bypass makes rst_n the reset of every flip-flop.
set reset_bound [expr {0.8 * $clk_period}]
set_input_delay {*}$clk_ref 0.0 [get_ports rst_n]
# rst_n reaches the synchronisers, and in shift every flip-flop, within the bound
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous reset
set_false_path -hold -from [get_ports rst_n]

set reg_reset_bound [expr {0.8 * $reg_period}]
set_input_delay {*}$reg_ref 0.0 [get_ports reg_rst_n]
# reg_rst_n resets only the register-port front end, under the same bound
set_max_delay $reg_reset_bound -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check on an asynchronous reset
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossing
# The request and acknowledge cross through two-flip-flop synchronisers, and
# the address, write data and read data are held under them. A bound of half
# the clk period lets the held bits settle before the synchronised request or
# acknowledge can be seen on the other side.
if {!$shift} {
  set crossing_bound [expr {0.5 * $clk_period}]
  # Request, address, write enable and write data into clk
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # No hold check on the asynchronous request side
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  # Acknowledge and read data back into reg_clk
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  # No hold check on the asynchronous acknowledge side
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
