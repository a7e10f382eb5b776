# Pianette-DCT detection clustering and tracking front end, base revision.
# The figures below are the specification's targets for the top level (flat).

kind = "block"
kit = "ihp-sg13g2"

# Planned size. The size check allows 1.5 times this figure (99,000 cells).
# It was set at twice the first estimate of about 33,000 cells, because
# synthesis settings alone move the count by half. Trial synthesis at one
# gating lane gave about 75,500 logic cells, and the planned size was
# corrected to that figure; the bar stays where it was.
cells = 66000

[limits]
# Static IR drop per rail
ir_drop_pct = 3

[routing]
# Signals on Metal1 to Metal5; the grid uses Metal5 and TopMetal1.
# TopMetal2 belongs to the SoC.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode. Setup uncertainty is 3% of the period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# In shift the register-port flip-flops take clk through the test clock mux,
# so reg_clk need not be defined there.
[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# Port budgets, as shares of the period of each port's own clock.
# Detection input, west edge, from the abutting angle-estimation block.
# det_ready goes back to that block under the same share.
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Object list output, east edge, into the SoC interconnect.
# obj_ready comes back from it under the same share.
[[timing.port]]
name = ["obj_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Safety flags, east edge, to the safety monitor across the die
[[timing.port]]
name = ["safety_*"]
modes = ["func"]
output_pct = [0.0, 55.0]

# Register port, north edge, 45% of the reg_clk period both ways.
# Named one by one, because reg_clk and reg_rst_n share the prefix.
[[timing.port]]
name = ["reg_req", "reg_ack", "reg_we", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput: every full frame (512 detections, 128 clusters, 64 tracks)
# completes within 5,000 + 8,192 / lanes cycles after its last detection.
# The bench prints 'FIGURE frame_cycles N', the worst frame of the workload
# run, whose full frames include the typical frame, frames whose tracks all
# rank the clusters alike with every pair in the gate, and frames with most
# detections in full bins; and 'FIGURE gating_lanes N' (read from the
# capability register).
[[goal]]
figure = "frame_cycles_over_budget"
value = "bench_frame_cycles - 5000 - 8192 / bench_gating_lanes"
max = 0

[[goal]]
figure = "bench_gating_lanes"
min = 1
max = 3

# Outline, fixed at RTL freeze from 56% utilization at 1.6:1 on the synthesized
# netlist of the frozen RTL. The first freeze gave die 2698.08 x 1693.44 um
# (4,569,037 um2). The greedy assignment within the frame time and the bounded
# clustering phases need more logic and a new freeze, whose outline follows its
# netlist by the same rule. The figure bounds it at what the size bar gives:
# the 16 SRAMs (1,371,865 um2), the 76,333 logic cells of main at 053edf1
# (1,159,419 um2) and 22,667 more at 16.5 um2 each, the mean of the cells that
# the trial greedy assignment adds, over 0.56, at 1.6:1 with the first
# freeze's margins (die 2896.48 x 1815.82 um).
[[goal]]
figure = "die_area_um2"
max = 5259470
