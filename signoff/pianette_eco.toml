# 120 MHz revision, reached by timing ECO on the routed base database
include = ["signoff/pianette.limits.toml", "signoff/feed_points.toml"]
# The base's design.json with clk at 8.333 ns (make eco-design), so that the
# workload, power and drop run at 120 MHz.
design = "build/eco/design.json"
patience = 4

# Another base or ECO run: -D base=... or -D eco=...
[vars]
base = "build/flow/results/ihp-sg13g2/pianette/base"
eco = "build/eco/results/ihp-sg13g2/pianette/eco"
final = "6_final"

# The ECO changes no function, so its netlist is compared with the base's
# synthesized netlist.
[files]
synth = "$base/1_2_yosys.v"
odb = "$eco/$final.odb"
gds = "$eco/6_final.gds"

# Against the routed base database. TopVia1 and TopMetal1 carry only the
# supply grid. The grid's Metal5 straps share their layer with signals, so the
# project's own grid check (eco/grid_check.py) holds them instead.
[frozen]
start = "$base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]

# DRC: the kit's main rule tables only, as for the base revision, because two
# of the extra rule sets had not ended after three hours on a GDS of this size.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["eco/constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

# Targets of the revision: clk at 120 MHz, and at most 5% of the base's
# standard cells added, removed, resized or moved. The base count is the ECO's
# placed cells less those it added and plus those it removed.
[[goal]]
figure = "period_ns"
max = 8.333

[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.05

# Scan ports, south edge. The tester drives and strobes them at 40% of the
# clk period of the mode, and the flow holds the chains to the same share of
# the functional period.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 40.0]

# Functional ports in shift keep their functional shares, taken of the shift
# clock, since the register port runs on clk there.
[[timing.port]]
name = ["det_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["obj_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["safety_*"]
modes = ["shift"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_we", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) on both sides of the register-port flip-flops, which shift on clk through the test clock mux and so are skewed against the rest of the chain"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains stitched after the first global placement, so the synthesized netlist has neither"

# Constant flip-flops
[[retimed]]
registers = ["u_neighbor.g_bank*.u_bank.queue_entry*[31]", "u_neighbor.g_bank*.u_bank.stage1_request[31]", "u_neighbor.g_bank*.u_bank.stage2_request[31]", "u_tracker.u_filter.back_table_scale*[7]"]
reason = "these flip-flops have no reset and only ever load a 1 (the set flag of the slot word, the top bit of every gate-scale entry), so synthesis replaces them by that constant and the bits they feed rest on the random runs"

# Coverage exclusions
[[coverage.exclude]]
module = "frame_control"
text = ["default: state <= PHASE_INIT;"]
reason = "state is only ever loaded with the named phase codes, so the default arm of the phase case cannot be entered"

[[coverage.exclude]]
module = "tracker_assign"
text = ["if (32'(queue_index) == k) begin", "if (32'(queue_index) == LANES - 1) begin"]
reason = "at one gating lane the offer queue is cleared in the cycle its index leaves 0, so the index is 0 whenever the queue is busy"

[[coverage.exclude]]
module = "tracker_gate"
text = ["if (32'(load_lane) == LANES - 1) begin"]
reason = "at one gating lane a load lasts one cycle and starts with lane 0, so the lane is always the last one while loading"

[[coverage.exclude]]
module = "tracker_filter"
text = ["assign misses_next = (misses == 4'd15) ? 4'd15 : misses + 4'd1;"]
reason = "a miss count is stored only below the miss limit, which is at most 15, and an injected flip of a track word is either corrected or deletes the track, so a live track never holds 15 misses"

# Crossings between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request", "u_reg_cdc.ack_core"]
reason = "four-phase request and acknowledge of the register port, each through a two-stage synchroniser (sync_2ff) into the other clock"
modes = ["func"]

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.request_we", "u_reg_cdc.request_addr", "u_reg_cdc.request_wdata"]
to = ["u_reg_cdc.acc_we", "u_reg_cdc.acc_addr", "u_reg_cdc.acc_wdata"]
reason = "the front end freezes the fields while its request is up, and clk copies them only on the synchronised request"
modes = ["func"]

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.rdata_core"]
to = ["u_reg_cdc.reg_rdata"]
reason = "read data is held from the access until the request falls, and reg_clk takes it on the rising synchronised acknowledge"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2", "u_reg_cdc.u_core_reset.stage1", "u_reg_cdc.u_core_reset.stage2"]
reason = "rst_n is asserted asynchronously and released through two-stage reset synchronisers in clk"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_cdc.u_front_reset.stage1", "u_reg_cdc.u_front_reset.stage2"]
reason = "reg_rst_n is asserted asynchronously and released through a two-stage reset synchroniser in reg_clk"
modes = ["func"]

# Ports and bits that the design does not use
[[allow]]
what = "unread_input"
names = ["det_data[48]", "det_data[49]"]
reason = "the two low magnitude bits are not kept: the detection list stores the query-only flag and parity in their place"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit words, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[23]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no writable register field lies in these bits of the register map"

[[allow]]
what = "constant_output"
names = ["reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]"]
reason = "no register field lies in these bits, so they read as zero"
