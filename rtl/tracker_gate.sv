// Gating control. Tracks are taken in groups of GATING_LANES consecutive
// numbers, and each group with a live track sees clusters 0 to N - 1 streamed
// once, one a cycle, while the next group is loaded into the lanes' staging
// registers. Lane costs are written to the grid banks and the lanes' minima are
// offered to the assignment as first proposals when the group ends.
module tracker_gate #(
  parameter int GATING_LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        gate_start,
  output logic                        gate_done,
  input  logic [7:0]                  cluster_count,
  input  logic [14:0]                 cfg_gate,
  input  logic [63:0]                 live,
  output logic                        mem_read,
  output logic [5:0]                  mem_addr,
  input  logic [31:0]                 read_position,
  input  logic [23:0]                 read_terms,
  input  logic                        read_uncorrectable,
  output logic                        cl_rd_en,
  output logic [6:0]                  cl_rd_addr,
  input  logic [63:0]                 cl_rd_sums,
  output logic [7:0]                  cost_ce,
  output logic [63:0]                 cost_addr,
  output logic [511:0]                cost_wdata,
  output logic                        offer,
  output logic [GATING_LANES-1:0]     offer_valid,
  output logic [6*GATING_LANES-1:0]   offer_track,
  output logic [15*GATING_LANES-1:0]  offer_cost,
  output logic [7*GATING_LANES-1:0]   offer_cluster,
  input  logic                        proposals_busy,
  output logic                        parity_error
);

  localparam int LANES = GATING_LANES;
  localparam int GROUPS = (64 + LANES - 1) / LANES;
  localparam int DEPTH = 8;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    STREAM,
    DRAIN,
    PROPOSE,
    FINISH
  } state_t;

  state_t state;

  // Groups that hold a live track
  logic [GROUPS-1:0] group_live;

  always_comb begin
    group_live = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < LANES; k++) begin
        if (g * LANES + k < 64) begin
          group_live[g] = group_live[g] | live[g * LANES + k];
        end
      end
    end
  end

  logic [5:0] group_now;
  logic [5:0] group_next;
  logic       next_found;
  logic [5:0] group_first;
  logic       first_found;

  always_comb begin
    group_next = 6'd0;
    next_found = 1'b0;
    group_first = 6'd0;
    first_found = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_live[g] && (6'(g) > group_now)) begin
        group_next = 6'(g);
        next_found = 1'b1;
      end
      if (group_live[g]) begin
        group_first = 6'(g);
        first_found = 1'b1;
      end
    end
  end

  // Sequencing
  logic [7:0]  count;
  logic [7:0]  tick;
  logic [7:0]  period;
  logic        final_group;
  logic [5:0]  load_group;
  logic [1:0]  load_lane;
  logic        loading;
  logic        pipeline_empty;

  assign period = (count > 8'd16) ? count : 8'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 8'd0;
      tick <= 8'd0;
      group_now <= 6'd0;
      final_group <= 1'b0;
      load_group <= 6'd0;
      load_lane <= 2'd0;
      loading <= 1'b0;
      gate_done <= 1'b0;
    end else begin
      gate_done <= 1'b0;
      if (loading) begin
        if (32'(load_lane) == LANES - 1) begin
          loading <= 1'b0;
        end
        load_lane <= load_lane + 2'd1;
      end
      case (state)
        IDLE: begin
          if (gate_start) begin
            count <= cluster_count;
            if ((cluster_count == 8'd0) || !first_found) begin
              state <= FINISH;
            end else begin
              state <= LOAD;
              group_now <= group_first;
              load_group <= group_first;
              load_lane <= 2'd0;
              loading <= 1'b1;
              tick <= 8'd0;
            end
          end
        end
        LOAD: begin
          tick <= tick + 8'd1;
          if (32'(tick) == LANES) begin
            state <= STREAM;
            tick <= 8'd0;
            final_group <= !next_found;
          end
        end
        STREAM: begin
          tick <= tick + 8'd1;
          if ((tick == 8'd2) && !final_group) begin
            load_group <= group_next;
            load_lane <= 2'd0;
            loading <= 1'b1;
          end
          if (final_group && (tick != 8'd0) && (tick + 8'd1 >= count)) begin
            state <= DRAIN;
          end else if (tick == period - 8'd1) begin
            tick <= 8'd0;
            group_now <= load_group;
            final_group <= 1'b0;
          end
          if ((tick == 8'd0) && (group_now == load_group)) begin
            final_group <= !next_found;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state <= PROPOSE;
          end
        end
        PROPOSE: begin
          if (!proposals_busy) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          gate_done <= 1'b1;
        end
      endcase
    end
  end

  // Staging loads, data two cycles after the read
  logic [5:0] load_track;
  logic [1:0] arrive_lane [2];
  logic       arrive [2];
  logic       arrive_valid [2];

  assign load_track = 6'(32'(load_group) * LANES + 32'(load_lane));
  assign mem_read = loading && (32'(load_group) * LANES + 32'(load_lane) < 64);
  assign mem_addr = load_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive[0] <= 1'b0;
      arrive[1] <= 1'b0;
      arrive_valid[0] <= 1'b0;
      arrive_valid[1] <= 1'b0;
      arrive_lane[0] <= 2'd0;
      arrive_lane[1] <= 2'd0;
    end else begin
      arrive[0] <= loading;
      arrive_valid[0] <= mem_read && live[load_track];
      arrive_lane[0] <= load_lane;
      arrive[1] <= arrive[0];
      arrive_valid[1] <= arrive_valid[0];
      arrive_lane[1] <= arrive_lane[0];
    end
  end

  // Cluster stream
  logic issue;

  assign issue = (state == STREAM) && (tick < count);
  assign cl_rd_en = issue;
  assign cl_rd_addr = tick[6:0];

  // Control pipeline beside the lanes
  logic [DEPTH:1] pipe_valid;
  logic [7:1]     pipe_first;
  logic [DEPTH:1] pipe_last;
  logic [6:0]     pipe_cluster [DEPTH:1];
  logic [5:0]     pipe_group [DEPTH:1];
  logic [LANES-1:0] pipe_active [DEPTH:3];
  logic [DEPTH:3] pipe_ok;
  logic [LANES-1:0] lane_active;
  logic           cluster_ok;

  assign cluster_ok = !(^cl_rd_sums);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
      parity_error <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-1:1], issue};
      pipe_first <= {pipe_first[6:1], tick == 8'd0};
      pipe_last <= {pipe_last[DEPTH-1:1], tick == count - 8'd1};
      parity_error <= pipe_valid[2] && !cluster_ok;
    end
  end

  always_ff @(posedge clk) begin
    pipe_cluster[1] <= tick[6:0];
    pipe_group[1] <= group_now;
    for (int s = 2; s <= DEPTH; s++) begin
      pipe_cluster[s] <= pipe_cluster[s - 1];
      pipe_group[s] <= pipe_group[s - 1];
    end
    pipe_active[3] <= lane_active;
    pipe_ok[3] <= cluster_ok;
    for (int s = 4; s <= DEPTH; s++) begin
      pipe_active[s] <= pipe_active[s - 1];
      pipe_ok[s] <= pipe_ok[s - 1];
    end
  end

  assign pipeline_empty = pipe_valid == '0;

  // Lanes
  logic        lane_minimum_valid [LANES];
  logic [14:0] lane_minimum_cost [LANES];
  logic [6:0]  lane_minimum_cluster [LANES];
  logic [63:0] lane_word [LANES];
  logic        switch_track;

  assign switch_track = (state == STREAM) && (tick == 8'd1);

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    gating_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .stage_load(arrive[1] && (32'(arrive_lane[1]) == k)),
      .stage_position_range(read_position[31:16]),
      .stage_position_azimuth(read_position[15:0]),
      .stage_scale_range(read_terms[23:16]),
      .stage_shift_range(read_terms[15:12]),
      .stage_scale_azimuth(read_terms[11:4]),
      .stage_shift_azimuth(read_terms[3:0]),
      .stage_active(arrive_valid[1] && !read_uncorrectable),
      .switch_track(switch_track),
      .active(lane_active[k]),
      .centroid_range(cl_rd_sums[63:48]),
      .centroid_azimuth(cl_rd_sums[47:32]),
      .cluster_ok(pipe_ok[6]),
      .cfg_gate(cfg_gate),
      .final_valid(pipe_valid[7]),
      .final_first(pipe_first[7]),
      .final_cluster(pipe_cluster[7]),
      .minimum_valid(lane_minimum_valid[k]),
      .minimum_cost(lane_minimum_cost[k]),
      .minimum_cluster(lane_minimum_cluster[k]),
      .word(lane_word[k])
    );
  end

  // Cost words to the grid, one bank per lane. The write follows the word's
  // last field by a cycle so that the port is driven from flip-flops.
  logic [2:0] lane_bank [LANES];
  logic       lane_write [LANES];
  logic [7:0] lane_select [LANES];
  logic [7:0] lane_addr [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_bank[k] = 3'(pipe_cluster[7][4:2] + 3'(32'(pipe_group[7]) * LANES + k));
      lane_write[k] = pipe_valid[7] && pipe_active[7][k] && ((pipe_cluster[7][1:0] == 2'd3) || pipe_last[7]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        lane_select[k] <= 8'd0;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        for (int b = 0; b < 8; b++) begin
          lane_select[k][b] <= lane_write[k] && (32'(lane_bank[k]) == b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_addr[k] <= {6'(32'(pipe_group[7]) * LANES + k), pipe_cluster[7][6:5]};
    end
  end

  // Bank select with constant slices. Variable part-selects of the 512-bit
  // write data lost the second lane's word in the netlist that Yosys read.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      cost_ce[b] = 1'b0;
      cost_addr[8 * b +: 8] = 8'd0;
      cost_wdata[64 * b +: 64] = 64'd0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_select[k][b]) begin
          cost_ce[b] = 1'b1;
          cost_addr[8 * b +: 8] = cost_addr[8 * b +: 8] | lane_addr[k];
          cost_wdata[64 * b +: 64] = cost_wdata[64 * b +: 64] | lane_word[k];
        end
      end
    end
  end

  // First proposals, one cycle after the group's last cost
  assign offer = pipe_valid[DEPTH] && pipe_last[DEPTH];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      offer_valid[k] = pipe_active[DEPTH][k] && lane_minimum_valid[k];
      offer_track[6 * k +: 6] = 6'(32'(pipe_group[DEPTH]) * LANES + k);
      offer_cost[15 * k +: 15] = lane_minimum_cost[k];
      offer_cluster[7 * k +: 7] = lane_minimum_cluster[k];
    end
  end

endmodule
