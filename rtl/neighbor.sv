// Neighbour search over the nine grid banks, shared by the count and label phases.
// One detection enters a cycle. Its detection-list word is read and binned, each
// bank is read once, the compare units beside the banks match the slots and the
// neighbours are counted. In the count phase the parent entry goes to u_label
// seven cycles after the detection-list read. The unit also owns the grid clear
// and hands the banks to the tracker.
module neighbor (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          count_start,
  output logic          count_done,
  input  logic          clear_start,
  output logic          clear_done,

  input  logic          grid_to_tracker_next,
  input  logic [8:0]    tg_ce,
  input  logic [8:0]    tg_we,
  input  logic [71:0]   tg_addr,
  input  logic [575:0]  tg_wdata,
  output logic [575:0]  tg_rdata,

  input  logic [6:0]    cfg_eps_range,
  input  logic [6:0]    cfg_eps_azimuth,
  input  logic [6:0]    cfg_eps_doppler,
  input  logic [4:0]    cfg_core_min,
  input  logic [3:0]    cfg_range_shift,
  input  logic [3:0]    cfg_azimuth_shift,

  input  logic [9:0]    det_count,

  input  logic          ins_valid,
  input  logic [3:0]    ins_bank,
  input  logic [7:0]    ins_addr,
  input  logic [31:0]   ins_slot,
  output logic [8:0]    ins_full,
  output logic          ins_idle,
  output logic [8:0]    ins_query_only,

  output logic          dl_ce,
  output logic [8:0]    dl_addr,
  input  logic [63:0]   dl_rdata,

  input  logic          search_valid,
  input  logic [8:0]    search_index,
  output logic          result_valid,
  output logic [8:0]    result_index,
  output logic          result_core,
  output logic          result_query_only,
  output logic [17:0]   result_match,
  output logic [161:0]  result_neighbor,
  output logic [8:0]    result_pair,

  output logic          count_we,
  output logic [8:0]    count_addr,
  output logic [15:0]   count_entry,

  input  logic          inj_armed,
  input  logic          inj_counting,
  input  logic [3:0]    inj_mem,
  input  logic [9:0]    inj_addr,
  input  logic          inj_addr_en,
  input  logic [63:0]   inj_mask,
  output logic          inj_done,
  output logic          inj_skipped,
  output logic          parity_error
);

  localparam logic [1:0] STEP_ZERO = 2'b00;
  localparam logic [1:0] STEP_UP = 2'b01;
  localparam logic [1:0] STEP_DOWN = 2'b11;

  // count sequencer
  logic        count_active;
  logic [9:0]  next_read;
  logic        detection_read;
  logic        count_finished;

  // clear
  logic        clear_active;
  logic [7:0]  clear_addr;

  // pipeline
  logic        read_valid;
  logic [8:0]  read_index;
  logic        stage1_valid;
  logic        stage1_count;
  logic [8:0]  stage1_index;
  logic        stage2_valid;
  logic        stage2_count;
  logic [8:0]  stage2_index;

  logic [8:0]  range_bin;
  logic [6:0]  range_offset;
  logic [3:0]  range_third;
  logic [1:0]  range_residue;
  logic [8:0]  azimuth_bin;
  logic [6:0]  azimuth_offset;
  logic [3:0]  azimuth_third;
  logic [1:0]  azimuth_residue;
  logic [6:0]  doppler;
  logic        outside;
  logic [6:0]  row_select [3];
  logic [6:0]  column_select [3];

  logic        stage3_valid;
  logic        stage3_count;
  logic [8:0]  stage3_index;
  logic [6:0]  stage3_range;
  logic [6:0]  stage3_azimuth;
  logic [6:0]  stage3_doppler;
  logic        stage3_outside;
  logic [6:0]  stage3_row [3];
  logic [6:0]  stage3_column [3];

  logic        stage4_valid;
  logic        stage4_count;
  logic [8:0]  stage4_index;
  logic        stage4_outside;
  logic [8:0]  stage4_enable;
  logic [15:0] stage4_range_window [3];
  logic [15:0] stage4_azimuth_window [3];
  logic [15:0] stage4_doppler_window;

  logic        stage5_valid;
  logic        stage5_count;
  logic [8:0]  stage5_index;
  logic        stage5_outside;
  logic [8:0]  stage5_enable;
  logic [15:0] stage5_range_window [3];
  logic [15:0] stage5_azimuth_window [3];
  logic [15:0] stage5_doppler_window;
  logic [15:0] range_window [3];
  logic [15:0] azimuth_window [3];
  logic [15:0] doppler_window;

  logic        stage6_valid;
  logic        stage6_count;
  logic [8:0]  stage6_index;
  logic        stage6_outside;

  logic [8:0]  bank_read;
  logic [8:0]  bank_idle;
  logic [7:0]  bank_addr [9];
  logic [1:0]  bank_match [9];
  logic [17:0] bank_neighbor [9];
  logic [8:0]  bank_self;
  logic [8:0]  bank_pair;
  logic [8:0]  bank_fail;
  logic [8:0]  bank_inj_done;
  logic [8:0]  bank_inj_skipped;
  logic [4:0]  match_total;
  logic [4:0]  core_min;
  logic        query_only;
  logic        core;
  logic [15:0] entry_value;
  logic        error_now;

  // neighbour row or column for one residue: {valid, step, word}
  function automatic logic [6:0] neighbor_line(input logic [8:0] bin, input logic [3:0] third,
                                              input logic [1:0] residue, input logic [1:0] target);
    logic [1:0] step;
    logic [3:0] word;
    logic       valid;
    if (target == residue) begin
      step = STEP_ZERO;
    end else if (target == ((residue == 2'd2) ? 2'd0 : residue + 2'd1)) begin
      step = STEP_UP;
    end else begin
      step = STEP_DOWN;
    end
    word = third;
    if (step == STEP_UP && residue == 2'd2) begin
      word = third + 4'd1;
    end
    if (step == STEP_DOWN && residue == 2'd0) begin
      word = third - 4'd1;
    end
    valid = bin <= 9'd48;
    if (step == STEP_DOWN && bin == 9'd0) begin
      valid = 1'b0;
    end
    if (step == STEP_UP && bin == 9'd47) begin
      valid = 1'b0;
    end
    if (step != STEP_DOWN && bin == 9'd48) begin
      valid = 1'b0;
    end
    return {valid, step, word};
  endfunction

  // accepted in-bin offsets for a bin step: {low, high}, low inclusive, high exclusive
  function automatic logic [15:0] offset_window(input logic [6:0] offset, input logic [1:0] step,
                                                input logic [6:0] epsilon);
    logic signed [10:0] base;
    logic signed [10:0] low;
    logic signed [10:0] high;
    base = $signed({4'd0, offset}) - $signed({step[1], step, 7'd0});
    low = base - $signed({4'd0, epsilon});
    high = base + $signed({4'd0, epsilon}) + 11'sd1;
    low = (low < 0) ? 11'sd0 : ((low > 128) ? 11'sd128 : low);
    high = (high < 0) ? 11'sd0 : ((high > 128) ? 11'sd128 : high);
    return {low[7:0], high[7:0]};
  endfunction

  // accepted reduced Doppler, clamped to the seven-bit range
  function automatic logic [15:0] doppler_limits(input logic [6:0] doppler_value, input logic [6:0] epsilon);
    logic signed [9:0] low;
    logic signed [9:0] high;
    low = $signed({{3{doppler_value[6]}}, doppler_value}) - $signed({3'd0, epsilon});
    high = $signed({{3{doppler_value[6]}}, doppler_value}) + $signed({3'd0, epsilon}) + 10'sd1;
    low = (low < -64) ? -10'sd64 : low;
    high = (high > 64) ? 10'sd64 : high;
    return {low[7:0], high[7:0]};
  endfunction

  // count sequencer
  assign detection_read = count_active && next_read < det_count;
  assign count_finished = count_active && next_read >= det_count && !stage1_valid && !stage2_valid
                       && !stage3_valid && !stage4_valid && !stage5_valid && !stage6_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_active <= 1'b0;
      count_done <= 1'b0;
      next_read <= 10'd0;
    end else begin
      count_done <= count_finished;
      if (count_start) begin
        count_active <= 1'b1;
        next_read <= 10'd0;
      end else if (count_finished) begin
        count_active <= 1'b0;
      end else if (detection_read) begin
        next_read <= next_read + 10'd1;
      end
    end
  end

  // detection-list reads of the count and label phases
  assign read_valid = detection_read || (!count_active && search_valid);
  assign read_index = count_active ? next_read[8:0] : search_index;
  assign dl_ce = read_valid;
  assign dl_addr = read_index;

  // clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_addr <= 8'd0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_active && clear_addr == 8'd255;
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_addr <= 8'd0;
      end else if (clear_active) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          clear_active <= 1'b0;
        end
      end
    end
  end

  // read, capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage1_valid <= read_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_count <= count_active;
    stage1_index <= read_index;
    stage2_count <= stage1_count;
    stage2_index <= stage1_index;
  end

  // binning of the query
  grid_binning u_binning (
    .range_code(dl_rdata[15:0]),
    .azimuth_code(dl_rdata[47:32]),
    .doppler_code(dl_rdata[31:25]),
    .range_shift(cfg_range_shift),
    .azimuth_shift(cfg_azimuth_shift),
    .range_bin(range_bin),
    .range_offset(range_offset),
    .range_third(range_third),
    .range_residue(range_residue),
    .azimuth_bin(azimuth_bin),
    .azimuth_offset(azimuth_offset),
    .azimuth_third(azimuth_third),
    .azimuth_residue(azimuth_residue),
    .doppler(doppler),
    .outside(outside)
  );

  always_comb begin
    for (int line = 0; line < 3; line++) begin
      row_select[line] = neighbor_line(range_bin, range_third, range_residue, 2'(line));
      column_select[line] = neighbor_line(azimuth_bin, azimuth_third, azimuth_residue, 2'(line));
    end
  end

  always_ff @(posedge clk) begin
    stage3_count <= stage2_count;
    stage3_index <= stage2_index;
    stage3_range <= range_offset;
    stage3_azimuth <= azimuth_offset;
    stage3_doppler <= doppler;
    stage3_outside <= outside;
    stage3_row <= row_select;
    stage3_column <= column_select;
  end

  // one read per bank
  always_comb begin
    for (int bank = 0; bank < 9; bank++) begin
      bank_read[bank] = stage3_valid && stage3_row[bank / 3][6] && stage3_column[bank % 3][6];
      bank_addr[bank] = {stage3_row[bank / 3][3:0], stage3_column[bank % 3][3:0]};
    end
  end

  always_comb begin
    for (int line = 0; line < 3; line++) begin
      range_window[line] = offset_window(stage3_range, stage3_row[line][5:4], cfg_eps_range);
      azimuth_window[line] = offset_window(stage3_azimuth, stage3_column[line][5:4], cfg_eps_azimuth);
    end
    doppler_window = doppler_limits(stage3_doppler, cfg_eps_doppler);
  end

  always_ff @(posedge clk) begin
    stage4_count <= stage3_count;
    stage4_index <= stage3_index;
    stage4_outside <= stage3_outside;
    stage4_enable <= bank_read;
    stage4_range_window <= range_window;
    stage4_azimuth_window <= azimuth_window;
    stage4_doppler_window <= doppler_window;
    stage5_count <= stage4_count;
    stage5_index <= stage4_index;
    stage5_outside <= stage4_outside;
    stage5_enable <= stage4_enable;
    stage5_range_window <= stage4_range_window;
    stage5_azimuth_window <= stage4_azimuth_window;
    stage5_doppler_window <= stage4_doppler_window;
    stage6_count <= stage5_count;
    stage6_index <= stage5_index;
    stage6_outside <= stage5_outside;
  end

  // Tracker hand-over, one register per bank. The single copy from frame
  // control fans out to over 600 mux selects across both macro columns.
  (* keep *) logic [8:0] tracker_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_select <= '0;
    end else begin
      tracker_select <= {9{grid_to_tracker_next}};
    end
  end

  genvar bank_number;
  generate
    for (bank_number = 0; bank_number < 9; bank_number++) begin : g_bank
      grid_bank u_bank (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .bank_number(4'(bank_number)),
        .insert_push(ins_valid && ins_bank == 4'(bank_number)),
        .insert_addr(ins_addr),
        .insert_slot(ins_slot),
        .insert_full(ins_full[bank_number]),
        .insert_idle(bank_idle[bank_number]),
        .insert_query_only(ins_query_only[bank_number]),
        .clear_active(clear_active),
        .clear_addr(clear_addr),
        .tracker_select(tracker_select[bank_number]),
        .tracker_ce(tg_ce[bank_number]),
        .tracker_we(tg_we[bank_number]),
        .tracker_addr(tg_addr[8 * bank_number +: 8]),
        .tracker_wdata(tg_wdata[64 * bank_number +: 64]),
        .captured(tg_rdata[64 * bank_number +: 64]),
        .search_read(bank_read[bank_number]),
        .search_addr(bank_addr[bank_number]),
        .compare_load(stage5_valid),
        .compare_enable(stage5_enable[bank_number]),
        .query_index(stage5_index),
        .range_low(stage5_range_window[bank_number / 3][15:8]),
        .range_high(stage5_range_window[bank_number / 3][7:0]),
        .azimuth_low(stage5_azimuth_window[bank_number % 3][15:8]),
        .azimuth_high(stage5_azimuth_window[bank_number % 3][7:0]),
        .doppler_low(stage5_doppler_window[15:8]),
        .doppler_high(stage5_doppler_window[7:0]),
        .eps_range(cfg_eps_range),
        .eps_azimuth(cfg_eps_azimuth),
        .eps_doppler(cfg_eps_doppler),
        .match(bank_match[bank_number]),
        .neighbor_index(bank_neighbor[bank_number]),
        .self_hit(bank_self[bank_number]),
        .pair(bank_pair[bank_number]),
        .parity_fail(bank_fail[bank_number]),
        .inj_armed(inj_armed),
        .inj_counting(inj_counting),
        .inj_mem(inj_mem),
        .inj_addr(inj_addr),
        .inj_addr_en(inj_addr_en),
        .inj_mask(inj_mask),
        .inj_done(bank_inj_done[bank_number]),
        .inj_skipped(bank_inj_skipped[bank_number])
      );
    end
  endgenerate

  assign ins_idle = &bank_idle;
  assign inj_done = |bank_inj_done;
  assign inj_skipped = |bank_inj_skipped;

  // neighbour count and parent entry
  always_comb begin
    match_total = 5'd0;
    for (int bank = 0; bank < 9; bank++) begin
      match_total = match_total + 5'(bank_match[bank][0]) + 5'(bank_match[bank][1]);
      result_match[2 * bank +: 2] = bank_match[bank];
      result_neighbor[18 * bank +: 18] = bank_neighbor[bank];
    end
  end

  assign core_min = (cfg_core_min == 5'd0) ? 5'd1 : cfg_core_min;
  assign core = match_total >= core_min;
  assign query_only = stage6_outside || !(|bank_self);
  assign entry_value = {1'b0, 2'b00, 1'b0, 1'b0, query_only, core, stage6_index};

  assign result_valid = stage6_valid && !stage6_count;
  assign result_index = stage6_index;
  assign result_core = core;
  assign result_query_only = query_only;
  assign result_pair = bank_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_we <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      count_we <= stage6_valid && stage6_count;
      parity_error <= error_now;
    end
  end

  always_ff @(posedge clk) begin
    count_addr <= stage6_index;
    count_entry <= {^entry_value, entry_value[14:0]};
  end

  assign error_now = (stage2_valid && ^dl_rdata) || (stage6_valid && |bank_fail);

endmodule
