// Tracker unit: 64 tracks with a constant-velocity Kalman filter per axis,
// kept in three SEC-DED protected track memories. The engine predicts and
// updates the tracks, the gating lanes cost every track against every cluster
// into the borrowed grid banks, and the assignment picks the global nearest
// neighbour pairs from those costs.
module tracker #(
  parameter int GATING_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         track_init_start,
  output logic         track_init_done,
  input  logic         predict_start,
  output logic         predict_done,
  input  logic         gate_start,
  output logic         gate_done,
  input  logic         assign_start,
  output logic         assign_done,
  input  logic         update_start,
  output logic         update_done,
  input  logic         frame_error,
  input  logic [13:0]  frame_cycles,
  input  logic [7:0]   cluster_list_count,
  output logic         cl_rd_en,
  output logic [6:0]   cl_rd_addr,
  input  logic [63:0]  cl_rd_sums,
  input  logic [63:0]  cl_rd_extents,
  output logic [8:0]   tg_ce,
  output logic [8:0]   tg_we,
  output logic [71:0]  tg_addr,
  output logic [575:0] tg_wdata,
  input  logic [575:0] tg_rdata,
  output logic         obj_wr_valid,
  output logic [63:0]  obj_wr_data,
  input  logic         obj_wr_ready,
  input  logic [14:0]  cfg_gate,
  input  logic [7:0]   cfg_proc_noise,
  input  logic [7:0]   cfg_meas_noise,
  input  logic [3:0]   cfg_miss_limit,
  input  logic [3:0]   cfg_confirm_hits,
  input  logic         inj_armed,
  input  logic         inj_counting,
  input  logic [3:0]   inj_mem,
  input  logic [9:0]   inj_addr,
  input  logic         inj_addr_en,
  input  logic [63:0]  inj_mask,
  output logic         inj_done,
  output logic         inj_skipped,
  output logic         parity_error,
  output logic         ecc_corrected,
  output logic         ecc_uncorrectable
);

  localparam int MEMORIES = 3;

  // Track initialisation, one track a cycle
  logic       init_busy;
  logic [5:0] init_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b0;
      init_track <= 6'd0;
      track_init_done <= 1'b0;
    end else begin
      track_init_done <= 1'b0;
      if (track_init_start) begin
        init_busy <= 1'b1;
        init_track <= 6'd0;
      end else if (init_busy) begin
        init_track <= init_track + 6'd1;
        if (init_track == 6'd63) begin
          init_busy <= 1'b0;
          track_init_done <= 1'b1;
        end
      end
    end
  end

  // Cluster count of the frame
  logic [7:0] clusters;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clusters <= 8'd0;
    end else if (gate_start) begin
      clusters <= cluster_list_count;
    end
  end

  // Engine
  logic         filter_read;
  logic         filter_write;
  logic [5:0]   filter_addr;
  logic [56:0]  filter_data [MEMORIES];
  logic [56:0]  read_data [MEMORIES];
  logic         read_corrected [MEMORIES];
  logic         read_uncorrectable [MEMORIES];
  logic         filter_cl_en;
  logic [6:0]   filter_cl_addr;
  logic         live_write;
  logic [5:0]   live_track;
  logic         live_value;
  logic [63:0]  live;
  logic [63:0]  match;
  logic [63:0]  pending;
  logic [127:0] held;
  logic [5:0]   target_track;
  logic [6:0]   target_cluster;
  logic         error_seen;
  logic         filter_corrected;
  logic         filter_uncorrectable;
  logic         filter_parity;

  tracker_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .predict_start(predict_start),
    .update_start(update_start),
    .predict_done(predict_done),
    .update_done(update_done),
    .frame_error(frame_error),
    .error_seen(error_seen),
    .cluster_count(clusters),
    .cfg_proc_noise(cfg_proc_noise),
    .cfg_meas_noise(cfg_meas_noise),
    .cfg_miss_limit(cfg_miss_limit),
    .cfg_confirm_hits(cfg_confirm_hits),
    .match(match),
    .pending(pending),
    .held(held),
    .target_track(target_track),
    .target_cluster(target_cluster),
    .mem_read(filter_read),
    .mem_write(filter_write),
    .mem_addr(filter_addr),
    .write_state(filter_data[0]),
    .write_covariance(filter_data[1]),
    .write_gate(filter_data[2]),
    .read_state(read_data[0]),
    .read_covariance(read_data[1]),
    .read_gate(read_data[2]),
    .read_corrected(read_corrected[0] || read_corrected[1] || read_corrected[2]),
    .read_uncorrectable(read_uncorrectable[0] || read_uncorrectable[1] || read_uncorrectable[2]),
    .cl_rd_en(filter_cl_en),
    .cl_rd_addr(filter_cl_addr),
    .cl_rd_sums(cl_rd_sums),
    .cl_rd_extents(cl_rd_extents),
    .live_write(live_write),
    .live_track(live_track),
    .live_value(live_value),
    .obj_wr_valid(obj_wr_valid),
    .obj_wr_data(obj_wr_data),
    .obj_wr_ready(obj_wr_ready),
    .ecc_corrected(filter_corrected),
    .ecc_uncorrectable(filter_uncorrectable),
    .parity_error(filter_parity)
  );

  // Live flags written by the prediction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 64'd0;
    end else if (predict_start) begin
      live <= 64'd0;
    end else if (live_write) begin
      live[live_track] <= live_value;
    end
  end

  // Gating
  logic                         gate_read;
  logic [5:0]                   gate_addr;
  logic                         gate_cl_en;
  logic [6:0]                   gate_cl_addr;
  logic [7:0]                   cost_ce;
  logic [63:0]                  cost_addr;
  logic [511:0]                 cost_wdata;
  logic                         offer;
  logic [GATING_LANES-1:0]      offer_valid;
  logic [6*GATING_LANES-1:0]    offer_track;
  logic [15*GATING_LANES-1:0]   offer_cost;
  logic [7*GATING_LANES-1:0]    offer_cluster;
  logic                         proposals_busy;
  logic                         gate_parity;

  tracker_gate #(
    .GATING_LANES(GATING_LANES)
  ) u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .gate_start(gate_start),
    .gate_done(gate_done),
    .cluster_count(cluster_list_count),
    .cfg_gate(cfg_gate),
    .live(live),
    .mem_read(gate_read),
    .mem_addr(gate_addr),
    .read_position(read_data[0][55:24]),
    .read_terms(read_data[2][23:0]),
    .read_uncorrectable(read_uncorrectable[0] || read_uncorrectable[2]),
    .cl_rd_en(gate_cl_en),
    .cl_rd_addr(gate_cl_addr),
    .cl_rd_sums(cl_rd_sums),
    .cost_ce(cost_ce),
    .cost_addr(cost_addr),
    .cost_wdata(cost_wdata),
    .offer(offer),
    .offer_valid(offer_valid),
    .offer_track(offer_track),
    .offer_cost(offer_cost),
    .offer_cluster(offer_cluster),
    .proposals_busy(proposals_busy),
    .parity_error(gate_parity)
  );

  // Assignment
  logic [8:0]  grid_ce;
  logic [8:0]  grid_we;
  logic [71:0] grid_addr;
  logic [63:0] table_wdata;
  logic        assign_parity;

  tracker_assign #(
    .GATING_LANES(GATING_LANES)
  ) u_assign (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .gate_start(gate_start),
    .assign_start(assign_start),
    .assign_done(assign_done),
    .frame_cycles(frame_cycles),
    .cluster_count(clusters),
    .cfg_gate(cfg_gate),
    .offer(offer),
    .offer_valid(offer_valid),
    .offer_track(offer_track),
    .offer_cost(offer_cost),
    .offer_cluster(offer_cluster),
    .proposals_busy(proposals_busy),
    .match(match),
    .pending(pending),
    .held(held),
    .target_track(target_track),
    .target_cluster(target_cluster),
    .grid_ce(grid_ce),
    .grid_we(grid_we),
    .grid_addr(grid_addr),
    .table_wdata(table_wdata),
    .grid_rdata(tg_rdata),
    .parity_error(assign_parity)
  );

  // Grid banks: lanes write banks 0 to 7, the assignment reads them and owns bank 8
  always_comb begin
    tg_ce = grid_ce | {1'b0, cost_ce};
    tg_we = grid_we | {1'b0, cost_ce};
    tg_addr = grid_addr | {8'd0, cost_addr};
    tg_wdata = {table_wdata, cost_wdata};
  end

  // Cluster list port
  assign cl_rd_en = filter_cl_en || gate_cl_en;
  assign cl_rd_addr = gate_cl_en ? gate_cl_addr : filter_cl_addr;

  // Track memories
  logic        mem_ce;
  logic        mem_we;
  logic [5:0]  mem_addr;
  logic        read_issued;
  logic        covariance_read;
  logic        covariance_issued;
  logic        capture_clk;
  logic        covariance_clk;

  assign mem_we = init_busy || filter_write;
  assign mem_ce = mem_we || filter_read || gate_read;
  assign covariance_read = filter_read;

  always_comb begin
    if (init_busy) begin
      mem_addr = init_track;
    end else if (filter_read || filter_write) begin
      mem_addr = filter_addr;
    end else begin
      mem_addr = gate_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      covariance_issued <= 1'b0;
    end else begin
      read_issued <= mem_ce && !mem_we;
      covariance_issued <= covariance_read;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  clock_gate u_covariance_gate (
    .clk(clk),
    .enable(covariance_issued),
    .test_enable(test_enable),
    .gated_clk(covariance_clk)
  );

  logic [63:0] encoded [MEMORIES];
  logic [63:0] stored [MEMORIES];
  logic [63:0] rdata [MEMORIES];
  logic [63:0] captured [MEMORIES];
  logic [MEMORIES-1:0] inject_hit;
  logic                inject_used;
  logic [MEMORIES-1:0] memory_ce;

  assign memory_ce[0] = mem_ce;
  assign memory_ce[1] = mem_we || covariance_read;
  assign memory_ce[2] = mem_ce;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    secded_encode u_encode (
      .data(init_busy ? 57'd0 : filter_data[m]),
      .word(encoded[m])
    );

    // Error injection, memories 13 to 15. The whole ten-bit address is compared
    // so that a word beyond the memory never matches.
    assign inject_hit[m] = mem_we && (inj_mem == 4'(13 + m)) && (!inj_addr_en || (inj_addr == {4'd0, mem_addr}));
    assign stored[m] = (inject_hit[m] && inj_armed && !inject_used) ? encoded[m] ^ inj_mask : encoded[m];

    sram_64x64 u_sram (
      .clk(clk),
      .ce(memory_ce[m]),
      .we(mem_we),
      .addr(mem_addr),
      .wdata(stored[m]),
      .rdata(rdata[m])
    );

    secded_decode u_decode (
      .word(captured[m]),
      .data(read_data[m]),
      .corrected(read_corrected[m]),
      .uncorrectable(read_uncorrectable[m])
    );
  end

  // capture registers straight after the macros
  logic [63:0] captured_state;
  logic [63:0] captured_covariance;
  logic [63:0] captured_gate;

  always_ff @(posedge capture_clk) begin
    captured_state <= rdata[0];
    captured_gate <= rdata[2];
  end

  always_ff @(posedge covariance_clk) begin
    captured_covariance <= rdata[1];
  end

  assign captured[0] = captured_state;
  assign captured[1] = captured_covariance;
  assign captured[2] = captured_gate;

  // Initialisation writes every cycle, faster than the register file can
  // disarm, so one armed injection is applied once and then blocked until
  // inj_armed falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_done <= 1'b0;
      inj_skipped <= 1'b0;
      inject_used <= 1'b0;
    end else begin
      inj_done <= inj_armed && !inject_used && (inject_hit != '0);
      inj_skipped <= inj_counting && (inject_hit != '0);
      if (!inj_armed) begin
        inject_used <= 1'b0;
      end else if (inject_hit != '0) begin
        inject_used <= 1'b1;
      end
    end
  end

  // Error pulses and the frame's own error flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      parity_error <= filter_parity || gate_parity || assign_parity;
      ecc_corrected <= filter_corrected;
      ecc_uncorrectable <= filter_uncorrectable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
    end else if (predict_start) begin
      error_seen <= 1'b0;
    end else if (filter_parity || gate_parity || assign_parity || filter_uncorrectable) begin
      error_seen <= 1'b1;
    end
  end

endmodule
