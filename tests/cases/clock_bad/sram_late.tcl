# Copy of a database after the tree with every SRAM clock pin moved onto the
# leaf net of the latest clk register, so that the SRAMs are clocked behind
# the mean register arrival.
# Usage: LATE_IN=4_cts.odb LATE_OUT=sram_late.odb openroad -threads 4 -no_init -exit tests/cases/clock_bad/sram_late.tcl

set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {256x64 512x64 512x16 64x64} {
  read_liberty $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(LATE_IN)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
create_clock -name clk -period 8.68 [get_ports clk]
set_propagated_clock [all_clocks]
# The register port takes clk only through the test clock mux, which is cut
# here as in func mode, so the latest register is a clk one.
set_disable_timing -from A1 -to X [get_cells *clock_mux.u_cell]

# Latest flip-flop
set latest ""
set latest_time -1.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_sdfrbpq_1"} {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && $time > $latest_time && $time < 1e6} {
      set latest $pin
      set latest_time $time
    }
  }
}
set leaf [[sta::sta_to_db_pin $latest] getNet]
puts "sram_late: SRAM clock pins moved to [$leaf getName], [get_full_name $latest] at $latest_time ns"

# SRAM clock pins onto that leaf
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  incr moved
}
if {$moved == 0} {
  puts "sram_late: no SRAM found"
  exit 1
}
write_db $::env(LATE_OUT)
