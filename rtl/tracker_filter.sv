// Prediction and update engine for the 64 tracks. A track enters every seven
// cycles and passes three stages of one slot each: the front reads and decodes
// its words and forms the noise and gain denominators, the back divides and
// starts the products, and the write stage finishes them, packs the words and
// offers the object word. The divider and the two multipliers (one per axis)
// are shared by phase.
module tracker_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         predict_start,
  input  logic         update_start,
  output logic         predict_done,
  output logic         update_done,
  input  logic         frame_error,
  input  logic         error_seen,
  input  logic [7:0]   cluster_count,
  input  logic [7:0]   cfg_proc_noise,
  input  logic [7:0]   cfg_meas_noise,
  input  logic [3:0]   cfg_miss_limit,
  input  logic [3:0]   cfg_confirm_hits,
  input  logic [63:0]  match,
  input  logic [63:0]  pending,
  input  logic [127:0] held,
  output logic [5:0]   target_track,
  input  logic [6:0]   target_cluster,
  output logic         mem_read,
  output logic         mem_write,
  output logic [5:0]   mem_addr,
  output logic [56:0]  write_state,
  output logic [56:0]  write_covariance,
  output logic [56:0]  write_gate,
  input  logic [56:0]  read_state,
  // Bit 56 of the covariance word is reserved and always written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [56:0]  read_covariance,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [56:0]  read_gate,
  input  logic         read_corrected,
  input  logic         read_uncorrectable,
  output logic         cl_rd_en,
  output logic [6:0]   cl_rd_addr,
  input  logic [63:0]  cl_rd_sums,
  input  logic [63:0]  cl_rd_extents,
  output logic         live_write,
  output logic [5:0]   live_track,
  output logic         live_value,
  output logic         obj_wr_valid,
  output logic [63:0]  obj_wr_data,
  input  logic         obj_wr_ready,
  output logic         ecc_corrected,
  output logic         ecc_uncorrectable,
  output logic         parity_error
);

  localparam logic [2:0] OUT_FREE = 3'd0;
  localparam logic [2:0] OUT_PREDICT = 3'd1;
  localparam logic [2:0] OUT_HOLD = 3'd2;
  localparam logic [2:0] OUT_UPDATE = 3'd3;
  localparam logic [2:0] OUT_BIRTH = 3'd4;
  localparam logic [2:0] OUT_MISS = 3'd5;

  localparam logic [20:0] VAR_MAX = 21'h1FFFFF;
  localparam logic [20:0] BIRTH_RATE_VAR = 21'd16384;

  // Number formats

  function automatic logic [20:0] u14_value(input logic [13:0] field);
    if (field[13:10] == 4'd0) begin
      u14_value = {11'd0, field[9:0]};
    end else begin
      u14_value = 21'({1'b1, field[9:0]}) << (field[13:10] - 4'd1);
    end
  endfunction

  function automatic logic [13:0] u14_field(input logic [20:0] value);
    logic [3:0] exponent;
    exponent = 4'd0;
    for (int b = 10; b <= 20; b++) begin
      if (value[b]) begin
        exponent = 4'(b - 9);
      end
    end
    if (exponent == 4'd0) begin
      u14_field = {4'd0, value[9:0]};
    end else begin
      u14_field = {exponent, 10'(value >> (exponent - 4'd1))};
    end
  endfunction

  function automatic logic [20:0] s12_magnitude(input logic [10:0] field);
    if (field[10:7] == 4'd0) begin
      s12_magnitude = {14'd0, field[6:0]};
    end else begin
      s12_magnitude = 21'({1'b1, field[6:0]}) << (field[10:7] - 4'd1);
    end
  endfunction

  function automatic logic signed [21:0] s12_value(input logic [11:0] field);
    logic [20:0] magnitude;
    magnitude = s12_magnitude(field[10:0]);
    if (field[11]) begin
      s12_value = -$signed({1'b0, magnitude});
    end else begin
      s12_value = $signed({1'b0, magnitude});
    end
  endfunction

  function automatic logic [11:0] s12_field(input logic sign, input logic [20:0] magnitude);
    logic [3:0] exponent;
    exponent = 4'd0;
    for (int b = 7; b <= 20; b++) begin
      if (magnitude[b]) begin
        exponent = 4'(b - 6);
      end
    end
    if (exponent == 4'd0) begin
      s12_field = {sign, 4'd0, magnitude[6:0]};
    end else begin
      s12_field = {sign, exponent, 7'(magnitude >> (exponent - 4'd1))};
    end
  endfunction

  function automatic logic [7:0] s12_mantissa_part(input logic [10:0] field);
    s12_mantissa_part = {field[10:7] != 4'd0, field[6:0]};
  endfunction

  function automatic logic [3:0] s12_shift_part(input logic [3:0] exponent);
    s12_shift_part = (exponent == 4'd0) ? 4'd0 : exponent - 4'd1;
  endfunction

  // 256 / sqrt((i + 0.5) / 32) for table index i = 32 to 127
  localparam logic [7:0] GATE_SCALE [96] = '{
    8'd254, 8'd250, 8'd247, 8'd243, 8'd240, 8'd236, 8'd233, 8'd230, 8'd228, 8'd225, 8'd222, 8'd220,
    8'd217, 8'd215, 8'd212, 8'd210, 8'd208, 8'd206, 8'd204, 8'd202, 8'd200, 8'd198, 8'd196, 8'd194,
    8'd193, 8'd191, 8'd189, 8'd188, 8'd186, 8'd185, 8'd183, 8'd182, 8'd180, 8'd179, 8'd178, 8'd176,
    8'd175, 8'd174, 8'd172, 8'd171, 8'd170, 8'd169, 8'd168, 8'd167, 8'd166, 8'd164, 8'd163, 8'd162,
    8'd161, 8'd160, 8'd159, 8'd158, 8'd158, 8'd157, 8'd156, 8'd155, 8'd154, 8'd153, 8'd152, 8'd151,
    8'd151, 8'd150, 8'd149, 8'd148, 8'd147, 8'd147, 8'd146, 8'd145, 8'd144, 8'd144, 8'd143, 8'd142,
    8'd142, 8'd141, 8'd140, 8'd140, 8'd139, 8'd138, 8'd138, 8'd137, 8'd137, 8'd136, 8'd135, 8'd135,
    8'd134, 8'd134, 8'd133, 8'd132, 8'd132, 8'd131, 8'd131, 8'd130, 8'd130, 8'd129, 8'd129, 8'd128
  };

  // Slot sequencing

  logic        busy;
  logic        update_mode;
  logic        finishing;
  logic [2:0]  phase;
  logic [6:0]  slot;
  logic        freeze;
  logic        advance;
  logic        front_on;
  logic        back_on;
  logic        write_on;
  logic [5:0]  front_track;
  logic [5:0]  back_track;
  logic [5:0]  write_track;
  logic        phase_first;
  logic        phase_last;
  logic        obj_valid;
  logic        pack_object;

  assign advance = busy && !freeze;
  assign front_on = !slot[6];
  assign back_on = (slot != 7'd0) && (slot <= 7'd64);
  assign write_on = slot >= 7'd2;
  assign front_track = slot[5:0];
  assign back_track = 6'(slot - 7'd1);

  // The engine stops only while an object is due and the last one is still waiting.
  assign freeze = busy && update_mode && phase_last && write_on && pack_object && obj_valid && !obj_wr_ready;

  // Copies of the first and last phase and of the write track for the memory
  // port. The phase register fans out across the engine and is too slow there.
  logic slot_start;

  assign slot_start = predict_start || update_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_first <= 1'b1;
      phase_last <= 1'b0;
      write_track <= 6'd62;
    end else if (slot_start) begin
      phase_first <= 1'b1;
      phase_last <= 1'b0;
      write_track <= 6'd62;
    end else if (advance) begin
      phase_first <= phase_last;
      phase_last <= phase == 3'd5;
      if (phase_last) begin
        write_track <= write_track + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      update_mode <= 1'b0;
      finishing <= 1'b0;
      phase <= 3'd0;
      slot <= 7'd0;
      predict_done <= 1'b0;
      update_done <= 1'b0;
    end else begin
      predict_done <= 1'b0;
      update_done <= 1'b0;
      if (predict_start || update_start) begin
        busy <= 1'b1;
        update_mode <= update_start;
        phase <= 3'd0;
        slot <= 7'd0;
      end else if (advance) begin
        if (phase == 3'd6) begin
          phase <= 3'd0;
          slot <= slot + 7'd1;
        end else begin
          phase <= phase + 3'd1;
        end
        if ((phase == 3'd6) && (slot == 7'd65)) begin
          busy <= 1'b0;
          finishing <= 1'b1;
        end
      end
      if (finishing && (!obj_valid || obj_wr_ready)) begin
        finishing <= 1'b0;
        predict_done <= !update_mode;
        update_done <= update_mode;
      end
    end
  end

  // Phase clocks
  logic [6:0] clk_phase;
  logic       clk_run;

  for (genvar k = 0; k < 7; k++) begin : g_phase_clock
    clock_gate u_gate (
      .clk(clk),
      .enable(advance && (phase == 3'(k))),
      .test_enable(test_enable),
      .gated_clk(clk_phase[k])
    );
  end

  clock_gate u_run_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(clk_run)
  );

  // Birth candidate: mask, first per group of 16, then first group
  logic [7:0]   pointer;
  logic [127:0] candidate_mask;
  logic [7:0]   group_any;
  logic [3:0]   group_first [8];
  logic [6:0]   candidate;
  logic         candidate_valid;
  logic [6:0]   candidate_next;
  logic         candidate_found;

  always_comb begin
    candidate_next = 7'd0;
    candidate_found = 1'b0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        candidate_next = {3'(g), group_first[g]};
        candidate_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_mask <= '0;
      group_any <= '0;
      candidate <= 7'd0;
      candidate_valid <= 1'b0;
      for (int g = 0; g < 8; g++) begin
        group_first[g] <= 4'd0;
      end
    end else begin
      for (int c = 0; c < 128; c++) begin
        candidate_mask[c] <= !held[c] && (8'(c) < cluster_count) && (8'(c) >= pointer);
      end
      for (int g = 0; g < 8; g++) begin
        group_any[g] <= candidate_mask[16 * g +: 16] != 16'd0;
        group_first[g] <= 4'd0;
        for (int b = 15; b >= 0; b--) begin
          if (candidate_mask[16 * g + b]) begin
            group_first[g] <= 4'(b);
          end
        end
      end
      candidate <= candidate_next;
      candidate_valid <= candidate_found;
    end
  end

  // Memory and cluster requests
  logic match_now;

  // Match and target of the next track, looked up as the slot ends
  logic [5:0] lookup_track;
  logic       lookup_load;
  logic       match_kept;
  logic       pending_kept;
  logic [6:0] target_kept;

  assign lookup_load = slot_start || (advance && phase_last);
  assign lookup_track = slot_start ? 6'd0 : 6'(slot + 7'd1);
  assign target_track = lookup_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_kept <= 1'b0;
      pending_kept <= 1'b0;
      target_kept <= 7'd0;
    end else if (lookup_load) begin
      match_kept <= match[lookup_track];
      pending_kept <= pending[lookup_track];
      target_kept <= target_cluster;
    end
  end

  // A frame is cut when tracks are still pending after the assign phase.
  // No track is born in it, because the leftover clusters may belong to them.
  logic cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut <= 1'b0;
    end else if (update_start) begin
      cut <= pending != 64'd0;
    end
  end

  assign match_now = match_kept;
  assign mem_read = busy && phase_first && front_on;
  assign mem_write = busy && phase_last && write_on && !freeze;
  assign mem_addr = phase_last ? write_track : front_track;
  assign cl_rd_en = busy && update_mode && phase_first && front_on;
  assign cl_rd_addr = match_now ? target_kept : candidate;

  // Front, phase 1
  logic       front_match;
  logic       front_pending;
  logic [6:0] front_cluster;
  logic       front_candidate;

  always_ff @(posedge clk_phase[1]) begin
    front_match <= match_now;
    front_pending <= pending_kept;
    front_cluster <= cl_rd_addr;
    front_candidate <= candidate_valid;
  end

  // Front, phase 2
  logic [56:0] front_state;
  logic [55:0] front_covariance;
  logic [56:0] front_gate;
  logic        front_corrected;
  logic        front_uncorrectable;
  logic [15:0] front_centroid [2];
  logic [5:0]  front_span [2];
  logic        front_cluster_ok;
  logic signed [12:0] span_raw [2];

  assign span_raw[0] = $signed({1'b0, cl_rd_extents[41:30]}) - $signed({1'b0, cl_rd_extents[53:42]});
  assign span_raw[1] = $signed({1'b0, cl_rd_extents[17:6]}) - $signed({1'b0, cl_rd_extents[29:18]});

  always_ff @(posedge clk_phase[2]) begin
    front_state <= read_state;
    front_covariance <= read_covariance[55:0];
    front_gate <= read_gate;
    front_corrected <= read_corrected;
    front_uncorrectable <= read_uncorrectable;
    front_centroid[0] <= cl_rd_sums[63:48];
    front_centroid[1] <= cl_rd_sums[47:32];
    front_cluster_ok <= !(^cl_rd_sums) && !(^cl_rd_extents);
    for (int a = 0; a < 2; a++) begin
      if (span_raw[a] < 0) begin
        front_span[a] <= 6'd0;
      end else if (span_raw[a] > 63) begin
        front_span[a] <= 6'd63;
      end else begin
        front_span[a] <= span_raw[a][5:0];
      end
    end
  end

  // Unpacked fields of the front track
  logic               live;
  logic [15:0]        position [2];
  logic signed [11:0] rate [2];
  logic [20:0]        position_var [2];
  logic signed [21:0] cross_cov [2];
  logic [20:0]        rate_var [2];
  logic               confirmed;
  logic [3:0]         hits;
  logic [3:0]         misses;

  assign live = front_state[56];
  assign position[0] = front_state[55:40];
  assign position[1] = front_state[39:24];
  assign rate[0] = front_state[23:12];
  assign rate[1] = front_state[11:0];
  assign confirmed = front_gate[56];
  assign hits = front_gate[55:52];
  assign misses = front_gate[51:48];
  assign position_var[0] = u14_value(front_covariance[55:42]);
  assign rate_var[0] = u14_value(front_covariance[41:28]);
  assign position_var[1] = u14_value(front_covariance[27:14]);
  assign rate_var[1] = u14_value(front_covariance[13:0]);
  assign cross_cov[0] = s12_value(front_gate[47:36]);
  assign cross_cov[1] = s12_value(front_gate[35:24]);

  // Front, phase 3: outcome
  logic [3:0] misses_next;
  logic [3:0] miss_limit;
  logic       assigned;
  logic       miss_delete;
  logic       free_after;
  logic       birth_wanted;
  logic       cluster_bad;
  logic       hold;
  logic [2:0] outcome;

  assign misses_next = (misses == 4'd15) ? 4'd15 : misses + 4'd1;
  assign miss_limit = (cfg_miss_limit == 4'd0) ? 4'd1 : cfg_miss_limit;
  assign assigned = live && front_match;
  assign miss_delete = live && !front_match && (misses_next >= miss_limit);
  assign free_after = !live || miss_delete;
  assign birth_wanted = free_after && front_candidate && !cut;
  assign cluster_bad = update_mode && !front_uncorrectable && (assigned || birth_wanted) && !front_cluster_ok;
  assign hold = frame_error || error_seen || cluster_bad || (live && front_pending);

  always_comb begin
    if (front_uncorrectable) begin
      outcome = OUT_FREE;
    end else if (!update_mode) begin
      outcome = live ? OUT_PREDICT : OUT_FREE;
    end else if (hold) begin
      outcome = live ? OUT_HOLD : OUT_FREE;
    end else if (assigned) begin
      outcome = OUT_UPDATE;
    end else if (birth_wanted) begin
      outcome = OUT_BIRTH;
    end else if (free_after) begin
      outcome = OUT_FREE;
    end else begin
      outcome = OUT_MISS;
    end
  end

  // error pulses and birth pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      parity_error <= 1'b0;
      pointer <= 8'd0;
    end else begin
      ecc_corrected <= busy && (phase == 3'd3) && front_on && front_corrected;
      ecc_uncorrectable <= busy && (phase == 3'd3) && front_on && front_uncorrectable;
      parity_error <= busy && (phase == 3'd3) && front_on && cluster_bad;
      if (!busy) begin
        pointer <= 8'd0;
      end else if (busy && (phase == 3'd3) && front_on && (outcome == OUT_BIRTH)) begin
        pointer <= {1'b0, front_cluster} + 8'd1;
      end
    end
  end

  // Front, phase 3: unpacked terms, innovation, measurement noise, predicted position
  logic [2:0]         front_outcome;
  logic [20:0]        front_p11 [2];
  logic signed [21:0] front_p12 [2];
  logic [20:0]        front_p22 [2];
  logic signed [16:0] front_innovation [2];
  logic [16:0]        front_noise [2];
  logic [15:0]        front_position [2];
  logic signed [17:0] position_sum [2];
  logic [11:0]        span_square [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      position_sum[a] = $signed({2'b00, position[a]}) + 18'(rate[a]);
      span_square[a] = 12'(front_span[a] * front_span[a]);
    end
  end

  always_ff @(posedge clk_phase[3]) begin
    front_outcome <= outcome;
    for (int a = 0; a < 2; a++) begin
      front_p11[a] <= position_var[a];
      front_p12[a] <= cross_cov[a];
      front_p22[a] <= rate_var[a];
      front_innovation[a] <= $signed({1'b0, front_centroid[a]}) - $signed({1'b0, position[a]});
      front_noise[a] <= 17'({5'd0, cfg_meas_noise} + {1'b0, span_square[a]}) << 4;
      if (position_sum[a] < 0) begin
        front_position[a] <= 16'd0;
      end else if (position_sum[a] > 18'sd65535) begin
        front_position[a] <= 16'hFFFF;
      end else begin
        front_position[a] <= position_sum[a][15:0];
      end
    end
  end

  // Front, phase 4: denominators and predicted sums
  logic [21:0]        front_denominator [2];
  logic [20:0]        front_cross_magnitude [2];
  logic signed [23:0] front_sum11 [2];
  logic signed [23:0] front_sum12 [2];
  logic [21:0]        front_sum22 [2];
  logic [21:0]        denominator_sum [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      denominator_sum[a] = {1'b0, front_p11[a]} + {5'd0, front_noise[a]};
    end
  end

  always_ff @(posedge clk_phase[4]) begin
    for (int a = 0; a < 2; a++) begin
      front_denominator[a] <= (denominator_sum[a] == 22'd0) ? 22'd1 : denominator_sum[a];
      front_cross_magnitude[a] <= front_p12[a][21] ? 21'(-front_p12[a]) : front_p12[a][20:0];
      front_sum11[a] <= $signed({3'b000, front_p11[a]}) + (24'(front_p12[a]) <<< 1)
                        + $signed({3'b000, front_p22[a]}) + $signed({16'd0, cfg_proc_noise});
      front_sum12[a] <= 24'(front_p12[a]) + $signed({3'b000, front_p22[a]}) + $signed({15'd0, cfg_proc_noise, 1'b0});
      front_sum22[a] <= {1'b0, front_p22[a]} + {12'd0, cfg_proc_noise, 2'b00};
    end
  end

  // Front, phase 5: normalised gain operands and clamped prediction
  logic [9:0]  front_divisor [2];
  logic [10:0] front_gain_rate [2];
  logic        front_negative [2];
  logic [20:0] front_p11_predicted [2];
  logic signed [21:0] front_p12_predicted [2];
  logic [20:0] front_p22_predicted [2];
  logic [21:0] front_innovation_var [2];
  logic [4:0]  normal_shift [2];
  logic [21:0] cross_shifted [2];
  logic [20:0] p11_clamped [2];
  logic [21:0] innovation_var_sum [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      normal_shift[a] = 5'd0;
      for (int b = 10; b < 22; b++) begin
        if (front_denominator[a][b]) begin
          normal_shift[a] = 5'(b - 9);
        end
      end
      cross_shifted[a] = {1'b0, front_cross_magnitude[a]} >> normal_shift[a];
      if (front_sum11[a] < 0) begin
        p11_clamped[a] = 21'd0;
      end else if (front_sum11[a] > $signed({3'b000, VAR_MAX})) begin
        p11_clamped[a] = VAR_MAX;
      end else begin
        p11_clamped[a] = front_sum11[a][20:0];
      end
      innovation_var_sum[a] = {1'b0, p11_clamped[a]} + {10'd0, cfg_meas_noise, 4'd0};
    end
  end

  always_ff @(posedge clk_phase[5]) begin
    for (int a = 0; a < 2; a++) begin
      front_divisor[a] <= 10'(front_denominator[a] >> normal_shift[a]);
      front_gain_rate[a] <= (cross_shifted[a] > 22'd1024) ? 11'd1024 : cross_shifted[a][10:0];
      front_negative[a] <= front_p12[a][21];
      front_p11_predicted[a] <= p11_clamped[a];
      if (front_sum12[a] < -$signed({3'b000, VAR_MAX})) begin
        front_p12_predicted[a] <= -$signed({1'b0, VAR_MAX});
      end else if (front_sum12[a] > $signed({3'b000, VAR_MAX})) begin
        front_p12_predicted[a] <= $signed({1'b0, VAR_MAX});
      end else begin
        front_p12_predicted[a] <= front_sum12[a][21:0];
      end
      front_p22_predicted[a] <= (front_sum22[a] > {1'b0, VAR_MAX}) ? VAR_MAX : front_sum22[a][20:0];
      front_innovation_var[a] <= (innovation_var_sum[a] == 22'd0) ? 22'd1 : innovation_var_sum[a];
    end
  end

  // Front, phase 6: gate-term table index
  logic [6:0] front_table_index [2];
  logic [3:0] front_table_half [2];
  logic [3:0] table_half [2];
  logic [21:0] table_normalised [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      table_half[a] = 4'd0;
      for (int b = 0; b < 21; b++) begin
        if (front_innovation_var[a][b]) begin
          table_half[a] = 4'((21 - b) / 2);
        end
      end
      for (int b = 21; b < 22; b++) begin
        if (front_innovation_var[a][b]) begin
          table_half[a] = 4'd0;
        end
      end
      table_normalised[a] = front_innovation_var[a] << {table_half[a], 1'b0};
    end
  end

  always_ff @(posedge clk_phase[6]) begin
    for (int a = 0; a < 2; a++) begin
      front_table_index[a] <= table_normalised[a][21:15];
      front_table_half[a] <= table_half[a];
    end
  end

  // Gain divider, one per axis. The numerator is registered beside the front
  // operands, the position gain for the last phase and the rate gain otherwise.
  logic signed [11:0] quotient [2];
  logic [10:0]        divide_numerator [2];
  logic               divide_negative [2];

  always_ff @(posedge clk_run) begin
    for (int a = 0; a < 2; a++) begin
      if (phase == 3'd5) begin
        divide_numerator[a] <= {1'b0, 10'(front_p11[a] >> normal_shift[a])};
        divide_negative[a] <= 1'b0;
      end else begin
        divide_numerator[a] <= front_gain_rate[a];
        divide_negative[a] <= front_negative[a];
      end
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_divider
    tracker_divider u_divider (
      .clk(clk_run),
      .numerator(divide_numerator[a]),
      .denominator(front_divisor[a]),
      .negative(divide_negative[a]),
      .quotient(quotient[a])
    );
  end

  // Back stage, loaded at the slot boundary
  logic [2:0]         back_outcome;
  logic               back_live;
  logic               back_confirmed;
  logic [3:0]         back_hits;
  logic [3:0]         back_misses;
  logic               back_object;
  logic [1:0]         back_status;
  logic [15:0]        back_position [2];
  logic signed [11:0] back_rate [2];
  logic [20:0]        back_p11 [2];
  logic signed [21:0] back_p12 [2];
  logic [20:0]        back_p22 [2];
  logic [7:0]         back_gate_scale [2];
  logic [3:0]         back_gate_shift [2];
  logic signed [16:0] back_innovation [2];
  logic [16:0]        back_noise [2];
  logic signed [8:0]  back_mantissa [2];
  logic [3:0]         back_mantissa_shift [2];
  logic [3:0]         hits_next;
  logic               confirmed_next;

  assign hits_next = (hits == 4'd15) ? 4'd15 : hits + 4'd1;
  assign confirmed_next = confirmed || (hits_next >= cfg_confirm_hits);

  always_ff @(posedge clk_phase[6]) begin
    back_outcome <= front_outcome;
    back_live <= 1'b1;
    back_confirmed <= confirmed;
    back_hits <= hits;
    back_misses <= misses;
    back_object <= 1'b1;
    back_status <= 2'd3;
    case (front_outcome)
      OUT_FREE: begin
        back_live <= 1'b0;
        back_confirmed <= 1'b0;
        back_hits <= 4'd0;
        back_misses <= 4'd0;
        back_object <= 1'b0;
      end
      OUT_PREDICT: begin
        back_object <= 1'b0;
      end
      OUT_MISS: begin
        back_misses <= misses_next;
      end
      OUT_UPDATE: begin
        back_confirmed <= confirmed_next;
        back_hits <= hits_next;
        back_misses <= 4'd0;
        back_status <= confirmed_next ? 2'd2 : 2'd1;
      end
      OUT_BIRTH: begin
        back_confirmed <= cfg_confirm_hits < 4'd2;
        back_hits <= 4'd1;
        back_misses <= 4'd0;
        back_status <= (cfg_confirm_hits < 4'd2) ? 2'd2 : 2'd1;
      end
      default: begin
      end
    endcase

    for (int a = 0; a < 2; a++) begin
      back_innovation[a] <= front_innovation[a];
      back_noise[a] <= front_noise[a];
      back_mantissa[a] <= front_gate[47 - 12 * a] ? -$signed({1'b0, s12_mantissa_part(front_gate[46 - 12 * a -: 11])})
                                                   : $signed({1'b0, s12_mantissa_part(front_gate[46 - 12 * a -: 11])});
      back_mantissa_shift[a] <= s12_shift_part(front_gate[46 - 12 * a -: 4]);
      back_gate_scale[a] <= front_gate[23 - 12 * a -: 8];
      back_gate_shift[a] <= front_gate[15 - 12 * a -: 4];
      back_position[a] <= position[a];
      back_rate[a] <= rate[a];
      back_p11[a] <= front_p11[a];
      back_p12[a] <= front_p12[a];
      back_p22[a] <= front_p22[a];
      case (front_outcome)
        OUT_FREE: begin
          back_position[a] <= 16'd0;
          back_rate[a] <= 12'sd0;
          back_p11[a] <= 21'd0;
          back_p12[a] <= 22'sd0;
          back_p22[a] <= 21'd0;
          back_gate_scale[a] <= 8'd0;
          back_gate_shift[a] <= 4'd0;
        end
        OUT_PREDICT: begin
          back_position[a] <= front_position[a];
          back_p11[a] <= front_p11_predicted[a];
          back_p12[a] <= front_p12_predicted[a];
          back_p22[a] <= front_p22_predicted[a];
        end
        OUT_BIRTH: begin
          back_position[a] <= front_centroid[a];
          back_rate[a] <= 12'sd0;
          back_p11[a] <= {4'd0, front_noise[a]};
          back_p12[a] <= 22'sd0;
          back_p22[a] <= BIRTH_RATE_VAR;
          back_gate_scale[a] <= 8'd0;
          back_gate_shift[a] <= 4'd0;
        end
        default: begin
        end
      endcase
    end
  end

  // Back, phase 0: gate terms of a predicted track
  logic [7:0] back_table_scale [2];
  logic [3:0] back_table_shift [2];

  always_ff @(posedge clk_phase[0]) begin
    for (int a = 0; a < 2; a++) begin
      back_table_scale[a] <= GATE_SCALE[7'(front_table_index[a] - 7'd32)];
      back_table_shift[a] <= 4'd14 - front_table_half[a];
    end
  end

  // Back, phases 4 and 5: gains
  logic signed [11:0] gain_position [2];
  logic signed [11:0] gain_rate [2];

  always_ff @(posedge clk_phase[4]) begin
    for (int a = 0; a < 2; a++) begin
      gain_position[a] <= quotient[a];
    end
  end

  always_ff @(posedge clk_phase[5]) begin
    for (int a = 0; a < 2; a++) begin
      gain_rate[a] <= quotient[a];
    end
  end

  // Write-stage copies for the last two products
  logic [2:0]         write_outcome;
  logic signed [11:0] write_gain_rate [2];
  logic [16:0]        write_noise [2];
  logic signed [8:0]  write_mantissa [2];
  logic [3:0]         write_mantissa_shift [2];

  always_ff @(posedge clk_phase[6]) begin
    write_outcome <= back_outcome;
    for (int a = 0; a < 2; a++) begin
      write_gain_rate[a] <= gain_rate[a];
      write_noise[a] <= back_noise[a];
      write_mantissa[a] <= back_mantissa[a];
      write_mantissa_shift[a] <= back_mantissa_shift[a];
    end
  end

  // Multipliers, one per axis
  logic signed [17:0] factor_a [2];
  logic signed [11:0] factor_b [2];
  logic signed [29:0] product [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      case (phase)
        3'd4: begin
          factor_a[a] = 18'(back_innovation[a]);
          factor_b[a] = quotient[a];
        end
        3'd5: begin
          factor_a[a] = $signed({1'b0, back_noise[a]});
          factor_b[a] = gain_position[a];
        end
        3'd6: begin
          factor_a[a] = 18'(back_innovation[a]);
          factor_b[a] = gain_rate[a];
        end
        3'd0: begin
          factor_a[a] = $signed({1'b0, write_noise[a]});
          factor_b[a] = write_gain_rate[a];
        end
        // The P22 correction shift is split. Its low three bits shift the
        // mantissa here and bit 3 shifts the product, which leaves one mux level
        // after the multiplier. The product is never negative.
        default: begin
          factor_a[a] = 18'(write_mantissa[a]) <<< write_mantissa_shift[a][2:0];
          factor_b[a] = write_gain_rate[a];
        end
      endcase
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_multiplier
    tracker_multiplier u_multiplier (
      .clk(clk_run),
      .a(factor_a[a]),
      .b(factor_b[a]),
      .product(product[a])
    );
  end

  // Final values of the write-stage track
  logic [5:0]         final_track;
  logic               final_object;
  logic [1:0]         final_status;
  logic               final_live;
  logic               final_confirmed;
  logic [3:0]         final_hits;
  logic [3:0]         final_misses;
  logic [15:0]        final_position [2];
  logic signed [11:0] final_rate [2];
  logic [20:0]        final_p11 [2];
  logic signed [21:0] final_p12 [2];
  logic [20:0]        final_p22 [2];
  logic [7:0]         final_gate_scale [2];
  logic [3:0]         final_gate_shift [2];

  logic signed [19:0] rounded [2];
  logic signed [20:0] position_new [2];
  logic signed [20:0] rate_new [2];
  logic [31:0]        correction [2];
  logic [21:0]        p22_correction [2];

  // Rounded products are registered, so the position and rate corrections
  // land one phase after their products.
  always_ff @(posedge clk_run) begin
    for (int a = 0; a < 2; a++) begin
      rounded[a] <= 20'((product[a] + 30'sd512) >>> 10);
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      position_new[a] = $signed({5'd0, final_position[a]}) + 21'(rounded[a]);
      rate_new[a] = 21'(final_rate[a]) + 21'(rounded[a]);
      correction[a] = write_mantissa_shift[a][3] ? {2'b00, product[a]} << 8 : {2'b00, product[a]};
      p22_correction[a] = 22'(correction[a] >> 10);
    end
  end

  always_ff @(posedge clk_run) begin
    if (phase == 3'd6) begin
      final_track <= back_track;
      final_object <= back_object && back_on;
      final_status <= back_status;
      final_live <= back_live;
      final_confirmed <= back_confirmed;
      final_hits <= back_hits;
      final_misses <= back_misses;
    end
    for (int a = 0; a < 2; a++) begin
      case (phase)
        3'd6: begin
          final_position[a] <= back_position[a];
          final_rate[a] <= back_rate[a];
          final_p11[a] <= back_p11[a];
          final_p12[a] <= back_p12[a];
          final_p22[a] <= back_p22[a];
          final_gate_scale[a] <= (back_outcome == OUT_PREDICT) ? back_table_scale[a] : back_gate_scale[a];
          final_gate_shift[a] <= (back_outcome == OUT_PREDICT) ? back_table_shift[a] : back_gate_shift[a];
        end
        3'd1: begin
          if (write_outcome == OUT_UPDATE) begin
            if (position_new[a] < 0) begin
              final_position[a] <= 16'd0;
            end else if (position_new[a] > 21'sd65535) begin
              final_position[a] <= 16'hFFFF;
            end else begin
              final_position[a] <= position_new[a][15:0];
            end
            final_p11[a] <= 21'(product[a] >>> 10);
          end
        end
        3'd3: begin
          if (write_outcome == OUT_UPDATE) begin
            if (rate_new[a] < -21'sd2048) begin
              final_rate[a] <= -12'sd2048;
            end else if (rate_new[a] > 21'sd2047) begin
              final_rate[a] <= 12'sd2047;
            end else begin
              final_rate[a] <= rate_new[a][11:0];
            end
            final_p12[a] <= 22'(product[a] >>> 10);
          end
        end
        3'd4: begin
          if (write_outcome == OUT_UPDATE) begin
            final_p22[a] <= ({1'b0, final_p22[a]} > p22_correction[a]) ? 21'({1'b0, final_p22[a]} - p22_correction[a]) : 21'd0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Write stage, phase 4: cross covariance magnitudes, a phase before the pack
  logic        p12_sign [2];
  logic [20:0] p12_magnitude [2];

  always_ff @(posedge clk_phase[4]) begin
    for (int a = 0; a < 2; a++) begin
      p12_sign[a] <= final_p12[a][21];
      p12_magnitude[a] <= final_p12[a][21] ? 21'(-final_p12[a]) : final_p12[a][20:0];
    end
  end

  // Write stage, phase 5: pack
  logic [56:0] pack_state;
  logic [56:0] pack_covariance;
  logic [56:0] pack_gate;
  logic [5:0]  pack_track;
  logic [1:0]  pack_status;

  always_ff @(posedge clk_phase[5]) begin
    pack_state <= {final_live, final_position[0], final_position[1], final_rate[0], final_rate[1]};
    pack_covariance <= {1'b0, u14_field(final_p11[0]), u14_field(final_p22[0]),
                        u14_field(final_p11[1]), u14_field(final_p22[1])};
    pack_gate <= {final_confirmed, final_hits, final_misses,
                  s12_field(p12_sign[0], p12_magnitude[0]), s12_field(p12_sign[1], p12_magnitude[1]),
                  final_gate_scale[0], final_gate_shift[0], final_gate_scale[1], final_gate_shift[1]};
    pack_track <= final_track;
    pack_object <= final_object;
    pack_status <= final_status;
  end

  assign write_state = pack_state;
  assign write_covariance = pack_covariance;
  assign write_gate = pack_gate;

  // Live flags for gating
  assign live_write = advance && !update_mode && (phase == 3'd6) && back_on;
  assign live_track = back_track;
  assign live_value = back_outcome == OUT_PREDICT;

  // Object register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obj_valid <= 1'b0;
      obj_wr_data <= 64'd0;
    end else if (busy && update_mode && (phase == 3'd6) && write_on && pack_object && !freeze) begin
      obj_valid <= 1'b1;
      obj_wr_data <= {pack_track, pack_status, pack_state[55:0]};
    end else if (obj_wr_ready) begin
      obj_valid <= 1'b0;
    end
  end

  assign obj_wr_valid = obj_valid;

endmodule
