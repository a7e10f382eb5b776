# Base closure, round 1: slew, capacitance, fanout, setup and hold at 8.68 ns
# on the routed base database, with sign-off's parasitics
source eco/open_round.tcl

# Electrical misses first
# Routing lengthens some nets far beyond what the repair at global route saw:
# nets that cross an SRAM column between two channels go round the column's
# inner end, because the SRAMs block every vertical signal layer. On the
# router's database of run 025 the worst of them made 4.4 ns of slew on a
# NOR2 output with 0.35 pF (run 028). Buffers and larger drivers on those
# nets come before the timing repair, which works on the delays they leave.
repair_design -verbose
eco_figures "electrical repaired"

# Setup at 8.68 ns, slow corner
# Buffer removal stays off: it joins the global routes of two nets, which
# stopped with GRT-0703 on routes read from a routed database (run 026).
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -verbose
eco_figures "setup repaired"

# Hold at both corners, with the cells left alone locked (run 026: the hold
# repair legalizes the whole design between its passes)
lock_unedited_cells
repair_timing -hold -hold_margin 0.05 -verbose
unlock_cells
eco_figures "hold repaired"

source eco/close_round.tcl
