# Base closure, round 1: slew, capacitance, fanout, setup and hold at 8.68 ns
# on the routed base database, with sign-off's parasitics
source eco/open_round.tcl

# Clock-pin slew
# Run 025's database had one leaf net of a tracker filter phase clock at
# 159.9 ps at the typical corner, and this round split it. Run 037's tree
# keeps every clock pin under the limit (82.9 ps at the typical corner by
# sign-off on the router's checkpoint), so the round no longer touches the
# clock; the split stays in the history of this file (run 029).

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

# The repair stops short of what plain sizing gives (eco/size_paths.tcl): the
# drivers on the worst paths to the first 60 failing endpoints of each group,
# sized by their timed effect, in up to three passes
source eco/size_paths.tcl
eco_size_paths 60 3
eco_figures "worst paths sized"

# Hold at both corners, with the cells left alone locked (run 026: the hold
# repair legalizes the whole design between its passes)
lock_unedited_cells
repair_timing -hold -hold_margin 0.05 -verbose
unlock_cells
eco_figures "hold repaired"

source eco/close_round.tcl
