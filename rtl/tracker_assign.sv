// Assignment by deferred acceptance over the stored pair costs. Tracks propose
// to clusters in increasing (cost, cluster) order and each cluster keeps the
// proposal with the lower (cost, track), which gives the greedy global nearest
// neighbour result. First proposals arrive from the gating lanes, and in the assign
// phase each rejected or displaced track rescans its row, 16 costs a cycle, for
// its next choice. New rescans start only while the frame is below
// ASSIGN_DEADLINE cycles from its last transfer.
module tracker_assign #(
  parameter int GATING_LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        gate_start,
  input  logic                        assign_start,
  output logic                        assign_done,
  input  logic [13:0]                 frame_cycles,
  input  logic [7:0]                  cluster_count,
  input  logic [14:0]                 cfg_gate,
  input  logic                        offer,
  input  logic [GATING_LANES-1:0]     offer_valid,
  input  logic [6*GATING_LANES-1:0]   offer_track,
  input  logic [15*GATING_LANES-1:0]  offer_cost,
  input  logic [7*GATING_LANES-1:0]   offer_cluster,
  output logic                        proposals_busy,
  output logic [63:0]                 match,
  output logic [63:0]                 pending,
  output logic [127:0]                held,
  input  logic [5:0]                  target_track,
  output logic [6:0]                  target_cluster,
  output logic [8:0]                  grid_ce,
  output logic [8:0]                  grid_we,
  output logic [71:0]                 grid_addr,
  output logic [63:0]                 table_wdata,
  input  logic [575:0]                grid_rdata,
  output logic                        parity_error
);

  localparam int LANES = GATING_LANES;
  localparam logic [14:0] COST_MAX = 15'h7FFF;

  // The deadline leaves 489 cycles for a last rescan at 128 clusters, its
  // proposal to a held cluster, the update phase and the trailer, so that the
  // frame still ends within its budget.
  localparam int FRAME_BUDGET = 5000 + 8192 / GATING_LANES;
  localparam int ASSIGN_DEADLINE = FRAME_BUDGET - 489;

  typedef enum logic [2:0] {
    PROPOSE_IDLE,
    PROPOSE_CHECK,
    PROPOSE_WAIT,
    PROPOSE_DECIDE,
    PROPOSE_WRITE
  } propose_t;

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_THRESHOLD,
    SCAN_READ,
    SCAN_DRAIN,
    SCAN_PROPOSE
  } scan_t;

  propose_t propose_state;
  scan_t    scan_state;

  // Queue of first proposals from the lanes
  logic [LANES-1:0]  queue_valid;
  logic [5:0]        queue_track [LANES];
  logic [14:0]       queue_cost [LANES];
  logic [6:0]        queue_cluster [LANES];
  logic [1:0]        queue_index;
  logic              queue_busy;

  // Proposal in progress
  logic        start;
  logic [5:0]  start_track;
  logic [14:0] start_cost;
  logic [6:0]  start_cluster;
  logic [5:0]  proposer;
  logic [14:0] proposer_cost;
  logic [6:0]  proposer_cluster;
  logic        winner;
  logic        table_ok;
  logic [5:0]  holder;

  // Rescan result
  logic        scan_found;
  logic [14:0] scan_cost;
  logic [6:0]  scan_cluster;
  logic [5:0]  scan_track;

  assign proposals_busy = queue_busy || (propose_state != PROPOSE_IDLE);

  always_comb begin
    start = 1'b0;
    start_track = scan_track;
    start_cost = scan_cost;
    start_cluster = scan_cluster;
    if (propose_state == PROPOSE_IDLE) begin
      if (queue_busy) begin
        for (int k = 0; k < LANES; k++) begin
          if (32'(queue_index) == k) begin
            start = queue_valid[k];
            start_track = queue_track[k];
            start_cost = queue_cost[k];
            start_cluster = queue_cluster[k];
          end
        end
      end else if (scan_state == SCAN_PROPOSE) begin
        start = scan_found;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_busy <= 1'b0;
      queue_index <= 2'd0;
      queue_valid <= '0;
    end else if (offer) begin
      queue_busy <= 1'b1;
      queue_index <= 2'd0;
      queue_valid <= offer_valid;
    end else if (queue_busy && (propose_state == PROPOSE_IDLE)) begin
      queue_index <= queue_index + 2'd1;
      if (32'(queue_index) == LANES - 1) begin
        queue_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      for (int k = 0; k < LANES; k++) begin
        queue_track[k] <= offer_track[6 * k +: 6];
        queue_cost[k] <= offer_cost[15 * k +: 15];
        queue_cluster[k] <= offer_cluster[7 * k +: 7];
      end
    end
  end

  // Cluster table word in bank 8
  logic [21:0] table_word;
  logic [14:0] holder_cost;
  logic        decide_winner;

  assign table_word = grid_rdata[533:512];
  assign holder = table_word[20:15];
  assign holder_cost = table_word[14:0];
  assign decide_winner = (^table_word) || (proposer_cost < holder_cost)
                         || ((proposer_cost == holder_cost) && (proposer < holder));

  // Held flag of the proposed cluster, looked up as the proposal starts
  logic proposer_held;
  logic table_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      propose_state <= PROPOSE_IDLE;
      proposer <= 6'd0;
      proposer_cost <= 15'd0;
      proposer_cluster <= 7'd0;
      proposer_held <= 1'b0;
      table_parity <= 1'b0;
      winner <= 1'b0;
      table_ok <= 1'b0;
    end else begin
      case (propose_state)
        PROPOSE_IDLE: begin
          if (start) begin
            proposer <= start_track;
            proposer_cost <= start_cost;
            proposer_cluster <= start_cluster;
            proposer_held <= held[start_cluster] && !gate_start;
            table_parity <= ^{start_track, start_cost};
            propose_state <= PROPOSE_CHECK;
          end
        end
        PROPOSE_CHECK: begin
          propose_state <= proposer_held ? PROPOSE_WAIT : PROPOSE_IDLE;
        end
        PROPOSE_WAIT: begin
          propose_state <= PROPOSE_DECIDE;
        end
        PROPOSE_DECIDE: begin
          table_ok <= !(^table_word);
          winner <= decide_winner;
          propose_state <= PROPOSE_WRITE;
        end
        default: begin
          propose_state <= PROPOSE_IDLE;
        end
      endcase
    end
  end

  // Holder of the table word, kept for the write cycle
  logic [5:0] holder_kept;

  always_ff @(posedge clk) begin
    if (propose_state == PROPOSE_DECIDE) begin
      holder_kept <= holder;
    end
  end

  // Per-track and per-cluster state
  logic         accept_now;
  logic         accept_late;
  logic         reject_late;
  logic         displace_late;
  logic         take_pending;
  logic [63:0]  pending_first_hot;
  logic [5:0]   pending_first;

  assign accept_now = (propose_state == PROPOSE_CHECK) && !proposer_held;
  assign accept_late = (propose_state == PROPOSE_WRITE) && winner;
  assign reject_late = (propose_state == PROPOSE_WRITE) && !winner;
  assign displace_late = accept_late && table_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      match <= '0;
    end else if (gate_start) begin
      held <= '0;
      match <= '0;
    end else begin
      if (accept_now) begin
        held[proposer_cluster] <= 1'b1;
        match[proposer] <= 1'b1;
      end
      if (accept_late) begin
        match[proposer] <= 1'b1;
      end
      if (displace_late) begin
        match[holder_kept] <= 1'b0;
      end
    end
  end

  // Pending tracks. The lowest one is found from the next value and kept in
  // flip-flops, so the rescan starts without a search over all 64 bits.
  logic [63:0] pending_next;
  logic [7:0]  group_any;
  logic [7:0]  group_first;
  logic [63:0] first_hot_next;
  logic [5:0]  first_next;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      pending_next[t] = pending[t];
      if ((displace_late && (holder_kept == 6'(t))) || (reject_late && (proposer == 6'(t)))) begin
        pending_next[t] = 1'b1;
      end
      if (gate_start || (take_pending && pending_first_hot[t])) begin
        pending_next[t] = 1'b0;
      end
    end
  end

  // lowest set bit, eight groups of eight
  always_comb begin
    logic seen;

    for (int g = 0; g < 8; g++) begin
      group_any[g] = pending_next[8 * g +: 8] != 8'd0;
    end

    seen = 1'b0;
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g] && !seen;
      seen = seen || group_any[g];
    end

    first_next = 6'd0;
    for (int g = 0; g < 8; g++) begin
      seen = 1'b0;
      for (int i = 0; i < 8; i++) begin
        first_hot_next[8 * g + i] = group_first[g] && pending_next[8 * g + i] && !seen;
        seen = seen || pending_next[8 * g + i];
        if (first_hot_next[8 * g + i]) begin
          first_next = 6'(8 * g + i);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_first_hot <= '0;
      pending_first <= 6'd0;
    end else begin
      pending <= pending_next;
      pending_first_hot <= first_hot_next;
      pending_first <= first_next;
    end
  end

  // Last proposed cluster per track, each entry on its own clock gate
  logic [6:0] target [64];
  logic [63:0] target_load;
  logic [63:0] target_clk;

  always_comb begin
    target_load = '0;
    if (propose_state == PROPOSE_CHECK) begin
      target_load[proposer] = 1'b1;
    end
  end

  for (genvar t = 0; t < 64; t++) begin : g_target
    clock_gate u_gate (
      .clk(clk),
      .enable(target_load[t]),
      .test_enable(test_enable),
      .gated_clk(target_clk[t])
    );

    logic [6:0] entry;

    always_ff @(posedge target_clk[t]) begin
      entry <= proposer_cluster;
    end

    assign target[t] = entry;
  end

  assign target_cluster = target[target_track];

  // Rescan of the lowest pending track. Tracks still pending at the deadline
  // coast, and the update phase holds them.
  logic        active;
  logic        open;
  logic [2:0]  scan_index;
  logic [2:0]  scan_reads;
  logic [6:0]  threshold_cluster;
  logic [14:0] threshold_cost;
  logic [1:0]  threshold_field;
  logic [2:0]  threshold_bank;
  logic [2:0]  threshold_bank_kept;
  logic [1:0]  threshold_delay;
  logic [2:0]  data_delay;
  logic [6:0]  pending_target;

  always_comb begin
    pending_target = 7'd0;
    for (int t = 0; t < 64; t++) begin
      if (pending_first_hot[t]) begin
        pending_target = pending_target | target[t];
      end
    end
  end

  // A rescan may start while the previous proposal is still in flight. The
  // pending track cannot be the proposer or its holder, and the proposal ends
  // well before this rescan's own result arrives.
  assign take_pending = active && (scan_state == SCAN_IDLE) && open && (pending_first_hot != 64'd0);
  assign scan_reads = 3'(((cluster_count + 8'd15) >> 4) - 8'd1);
  assign threshold_bank = threshold_cluster[4:2] + scan_track[2:0];

  // compared a cycle early, so open is high while frame_cycles is below the deadline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= frame_cycles < 14'(ASSIGN_DEADLINE - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      scan_state <= SCAN_IDLE;
      scan_index <= 3'd0;
      scan_track <= 6'd0;
      threshold_cluster <= 7'd0;
      threshold_field <= 2'd0;
      threshold_bank_kept <= 3'd0;
      threshold_delay <= 2'd0;
      data_delay <= 3'd0;
      assign_done <= 1'b0;
    end else begin
      assign_done <= 1'b0;
      threshold_delay <= {threshold_delay[0], scan_state == SCAN_THRESHOLD};
      if (assign_start) begin
        active <= 1'b1;
      end
      case (scan_state)
        SCAN_IDLE: begin
          if (take_pending) begin
            scan_state <= SCAN_THRESHOLD;
            scan_index <= 3'd0;
            scan_track <= pending_first;
            threshold_cluster <= pending_target;
            threshold_field <= pending_target[1:0];
          end else if (active && !proposals_busy && !assign_start) begin
            active <= 1'b0;
            assign_done <= 1'b1;
          end
        end
        SCAN_THRESHOLD: begin
          threshold_bank_kept <= threshold_bank;
          scan_state <= SCAN_READ;
        end
        SCAN_READ: begin
          scan_index <= scan_index + 3'd1;
          if (scan_index == scan_reads) begin
            scan_state <= SCAN_DRAIN;
            data_delay <= 3'd0;
          end
        end
        SCAN_DRAIN: begin
          data_delay <= data_delay + 3'd1;
          if (data_delay == 3'd4) begin
            scan_state <= SCAN_PROPOSE;
          end
        end
        default: begin
          if (!queue_busy && (propose_state == PROPOSE_IDLE)) begin
            scan_state <= SCAN_IDLE;
          end
        end
      endcase
    end
  end

  // Threshold field
  logic [63:0] threshold_word;
  logic [15:0] threshold_entry;
  logic        threshold_error;

  assign threshold_word = grid_rdata[64 * threshold_bank_kept +: 64];
  assign threshold_entry = threshold_word[16 * threshold_field +: 16];
  assign threshold_error = threshold_delay[1] && (^threshold_entry);

  always_ff @(posedge clk) begin
    if (threshold_delay[1]) begin
      threshold_cost <= threshold_error ? COST_MAX : threshold_entry[14:0];
    end
  end

  // Read i of a rescan takes q = 4 i to 4 i + 3, which lie in four banks at
  // word 4 t + i / 2. Bank b holds q = 8 j + ((b - t) mod 8), so it is read
  // when bit 2 of (b - t) mod 8 equals bit 0 of i.
  logic       scan_issue;
  logic [2:0] bank_rank [8];

  assign scan_issue = scan_state == SCAN_READ;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_rank[b] = 3'(b) - scan_track[2:0];
    end
  end

  // The grid port is driven from flip-flops because the banks sit at the far
  // end of a long route. Each request is formed in the cycle before its state.
  logic       threshold_next;
  logic [2:0] threshold_bank_next;
  logic [7:0] threshold_addr_next;
  logic       scan_issue_next;
  logic [2:0] scan_index_next;
  logic       check_next;
  logic       write_next;
  logic [8:0] grid_ce_next;
  logic [8:0] grid_we_next;
  logic [7:0] bank_addr_next;
  logic [7:0] table_addr_next;
  logic [7:0] bank_addr;
  logic [7:0] table_addr;

  assign threshold_next = (scan_state == SCAN_IDLE) && take_pending;
  assign threshold_bank_next = pending_target[4:2] + pending_first[2:0];
  assign threshold_addr_next = {pending_first, pending_target[6:5]};
  assign scan_issue_next = (scan_state == SCAN_THRESHOLD) || (scan_issue && (scan_index != scan_reads));
  assign scan_index_next = scan_issue ? scan_index + 3'd1 : scan_index;
  assign check_next = (propose_state == PROPOSE_IDLE) && start;
  assign write_next = (propose_state == PROPOSE_DECIDE) && decide_winner;
  assign bank_addr_next = threshold_next ? threshold_addr_next : {scan_track, scan_index_next[2:1]};
  assign table_addr_next = check_next ? {1'b0, start_cluster} : {1'b0, proposer_cluster};

  // bank enables
  always_comb begin
    grid_ce_next = '0;
    grid_we_next = '0;
    for (int b = 0; b < 8; b++) begin
      if ((threshold_next && (32'(threshold_bank_next) == b))
          || (scan_issue_next && (bank_rank[b][2] == scan_index_next[0]))) begin
        grid_ce_next[b] = 1'b1;
      end
    end

    if (check_next) begin
      grid_ce_next[8] = 1'b1;
      grid_we_next[8] = !(held[start_cluster] && !gate_start);
    end
    if (write_next) begin
      grid_ce_next[8] = 1'b1;
      grid_we_next[8] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_ce <= '0;
      grid_we <= '0;
    end else begin
      grid_ce <= grid_ce_next;
      grid_we <= grid_we_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= bank_addr_next;
    table_addr <= table_addr_next;
  end

  // Cost banks with constant slices. Variable part-selects of the address
  // bus were read wrongly in the netlist that Yosys made.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      grid_addr[8 * b +: 8] = grid_ce[b] ? bank_addr : 8'd0;
    end
    grid_addr[71:64] = grid_ce[8] ? table_addr : 8'd0;
  end

  assign table_wdata = {42'd0, table_parity, proposer, proposer_cost};

  // Scan data arrives two cycles after the read. Slot s of the capture
  // register takes bank s or bank s + 4, whichever was read, and that 2:1
  // choice is the only logic in front of it because of the long route from
  // the banks.
  logic         arrive_valid [3];
  logic [2:0]   arrive_index [3];
  logic         words_clk;
  logic [3:0]   slot_upper;
  logic [255:0] scan_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid[0] <= 1'b0;
      arrive_valid[1] <= 1'b0;
      arrive_valid[2] <= 1'b0;
    end else begin
      arrive_valid[0] <= scan_issue;
      arrive_valid[1] <= arrive_valid[0];
      arrive_valid[2] <= arrive_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    arrive_index[0] <= scan_index;
    arrive_index[1] <= arrive_index[0];
    arrive_index[2] <= arrive_index[1];
  end

  // bank halves, chosen a cycle ahead
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slot_upper[s] <= bank_rank[s][2] != arrive_index[0][0];
    end
  end

  clock_gate u_words_gate (
    .clk(clk),
    .enable(arrive_valid[1]),
    .test_enable(test_enable),
    .gated_clk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    for (int s = 0; s < 4; s++) begin
      scan_words[64 * s +: 64] <= slot_upper[s] ? grid_rdata[64 * (s + 4) +: 64] : grid_rdata[64 * s +: 64];
    end
  end

  // Field filter. Slot s holds q = 4 i + ((s - t) mod 4), so the cluster
  // order of the slots is rotated by the track number. The gate and the
  // saturated cost are checked on each read's minimum instead of on every
  // field, because a minimum above the gate means that no field of the read
  // is in it.
  logic [1:0]  slot_rank [4];
  logic [6:0]  field_cluster [16];
  logic [14:0] field_cost [16];
  logic        field_live [16];
  logic        field_bad [16];
  logic        field_after [16];
  logic        field_take [16];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_rank[s] = bank_rank[s][1:0];
    end
    for (int k = 0; k < 16; k++) begin
      field_cluster[k] = {arrive_index[2], slot_rank[k / 4], 2'(k % 4)};
      field_cost[k] = scan_words[16 * k +: 15];
      field_live[k] = arrive_valid[2] && ({1'b0, field_cluster[k]} < cluster_count);
      field_bad[k] = field_live[k] && (^scan_words[16 * k +: 16]);
      // above the threshold: a higher cost, or the same cost at a later cluster
      field_after[k] = field_cluster[k] > threshold_cluster;
      field_take[k] = field_live[k] && !(^scan_words[16 * k +: 16])
                      && ({field_cost[k], field_after[k]} > {threshold_cost, 1'b0});
    end
  end

  // Minimum of (cost, cluster) over the 16 fields, in stages of one, two and
  // one level, the last of which also updates the running best. Within a slot
  // the fields are in cluster order, so the first two levels compare the cost
  // alone and keep the first field on a tie. Between slots a tie goes to the
  // lower slot rank. Only the winner's field and slot are carried, and its
  // cluster number is put together at the end.
  function automatic logic first_cheaper(input logic valid_a, input logic [14:0] cost_a,
                                         input logic valid_b, input logic [14:0] cost_b);
    return valid_a && (!valid_b || (cost_a <= cost_b));
  endfunction

  function automatic logic first_lower(input logic valid_a, input logic [14:0] cost_a,
                                       input logic [1:0] rank_a, input logic valid_b,
                                       input logic [14:0] cost_b, input logic [1:0] rank_b);
    return valid_a && (!valid_b || ({cost_a, rank_a} < {cost_b, rank_b}));
  endfunction

  logic        pair_valid [8];
  logic [14:0] pair_cost [8];
  logic        pair_odd [8];
  logic [2:0]  pair_index;

  // level 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        pair_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        pair_valid[p] <= field_take[2 * p] || field_take[2 * p + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_index <= arrive_index[2];
    for (int p = 0; p < 8; p++) begin
      if (first_cheaper(field_take[2 * p], field_cost[2 * p], field_take[2 * p + 1], field_cost[2 * p + 1])) begin
        pair_cost[p] <= field_cost[2 * p];
        pair_odd[p] <= 1'b0;
      end else begin
        pair_cost[p] <= field_cost[2 * p + 1];
        pair_odd[p] <= 1'b1;
      end
    end
  end

  // levels 2 and 3
  logic        slot_valid [4];
  logic [14:0] slot_cost [4];
  logic [1:0]  slot_field [4];
  logic        slot_first [4];
  logic        half_first [2];
  logic        half_valid [2];
  logic [14:0] half_cost [2];
  logic [1:0]  half_field [2];
  logic        half_slot [2];
  logic [2:0]  half_index;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_first[s] = first_cheaper(pair_valid[2 * s], pair_cost[2 * s], pair_valid[2 * s + 1], pair_cost[2 * s + 1]);
      slot_valid[s] = pair_valid[2 * s] || pair_valid[2 * s + 1];
      slot_cost[s] = slot_first[s] ? pair_cost[2 * s] : pair_cost[2 * s + 1];
      slot_field[s] = slot_first[s] ? {1'b0, pair_odd[2 * s]} : {1'b1, pair_odd[2 * s + 1]};
    end
    for (int h = 0; h < 2; h++) begin
      half_first[h] = first_lower(slot_valid[2 * h], slot_cost[2 * h], slot_rank[2 * h],
                                  slot_valid[2 * h + 1], slot_cost[2 * h + 1], slot_rank[2 * h + 1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        half_valid[h] <= 1'b0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        half_valid[h] <= slot_valid[2 * h] || slot_valid[2 * h + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    half_index <= pair_index;
    for (int h = 0; h < 2; h++) begin
      half_cost[h] <= half_first[h] ? slot_cost[2 * h] : slot_cost[2 * h + 1];
      half_field[h] <= half_first[h] ? slot_field[2 * h] : slot_field[2 * h + 1];
      half_slot[h] <= !half_first[h];
    end
  end

  // level 4 and the running best
  logic [1:0]  half_rank [2];
  logic        row_first;
  logic        row_valid;
  logic [14:0] row_cost;
  logic [6:0]  row_cluster;
  logic        row_in_gate;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_rank[h] = half_slot[h] ? slot_rank[2 * h + 1] : slot_rank[2 * h];
    end
    row_first = first_lower(half_valid[0], half_cost[0], half_rank[0],
                            half_valid[1], half_cost[1], half_rank[1]);
    row_valid = half_valid[0] || half_valid[1];
    row_cost = row_first ? half_cost[0] : half_cost[1];
    row_cluster = row_first ? {half_index, half_rank[0], half_field[0]}
                            : {half_index, half_rank[1], half_field[1]};
    row_in_gate = row_valid && (row_cost <= cfg_gate) && (row_cost != COST_MAX);
  end

  // Reads arrive in increasing cluster order, so a tie keeps the earlier one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_found <= 1'b0;
      scan_cost <= 15'd0;
      scan_cluster <= 7'd0;
    end else if (take_pending) begin
      scan_found <= 1'b0;
    end else if (row_in_gate && (!scan_found || (row_cost < scan_cost))) begin
      scan_found <= 1'b1;
      scan_cost <= row_cost;
      scan_cluster <= row_cluster;
    end
  end

  // Parity of table words and cost fields
  logic any_field_bad;

  always_comb begin
    any_field_bad = 1'b0;
    for (int k = 0; k < 16; k++) begin
      any_field_bad = any_field_bad | field_bad[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= any_field_bad || threshold_error
                      || ((propose_state == PROPOSE_DECIDE) && (^table_word));
    end
  end

endmodule
