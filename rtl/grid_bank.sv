// One grid bank with its insert engine and the compare units beside it. Inserts
// are read-modify-write at one every two cycles. An insert that read the word
// before the previous insert wrote it takes the written word instead, so a burst
// into one bin still fills slot 0 and then slot 1. For a search the captured word
// is compared with the broadcast query and the match bits are registered.
module grid_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  bank_number,

  input  logic        insert_push,
  input  logic [7:0]  insert_addr,
  input  logic [31:0] insert_slot,
  output logic        insert_full,
  output logic        insert_idle,
  output logic        insert_query_only,

  input  logic        clear_active,
  input  logic [7:0]  clear_addr,

  input  logic        tracker_select,
  input  logic        tracker_ce,
  input  logic        tracker_we,
  input  logic [7:0]  tracker_addr,
  input  logic [63:0] tracker_wdata,
  output logic [63:0] captured,

  input  logic        search_read,
  input  logic [7:0]  search_addr,
  input  logic        compare_load,
  input  logic        compare_enable,
  input  logic [8:0]  query_index,
  input  logic [7:0]  range_low,
  input  logic [7:0]  range_high,
  input  logic [7:0]  azimuth_low,
  input  logic [7:0]  azimuth_high,
  input  logic [7:0]  doppler_low,
  input  logic [7:0]  doppler_high,
  input  logic [6:0]  eps_range,
  input  logic [6:0]  eps_azimuth,
  input  logic [6:0]  eps_doppler,
  output logic [1:0]  match,
  output logic [17:0] neighbor_index,
  output logic        self_hit,
  output logic        pair,
  output logic        parity_fail,

  input  logic        inj_armed,
  input  logic        inj_counting,
  input  logic [3:0]  inj_mem,
  input  logic [9:0]  inj_addr,
  input  logic        inj_addr_en,
  input  logic [63:0] inj_mask,
  output logic        inj_done,
  output logic        inj_skipped
);

  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] write_word;
  logic [63:0] rdata;
  logic        read_last;
  logic        capture_clock;
  logic        compare_clock;

  // insert queue
  logic [1:0]  queue_count;
  logic [39:0] queue_entry [2];
  logic [39:0] queue_head;
  logic        read_pointer;
  logic        write_pointer;
  logic        issue_read;

  // insert engine: stage 1 read issued, stage 2 write decided
  logic        stage1_valid;
  logic [39:0] stage1_request;
  logic        stage2_valid;
  logic [39:0] stage2_request;
  logic        forward_valid;
  logic [7:0]  forward_addr;
  logic [63:0] forward_word;
  logic        insert_flip;
  logic [63:0] insert_word;
  logic [63:0] port_word;
  logic [63:0] current_word;
  logic [63:0] merged_word;
  logic        bin_full;
  logic        insert_write;

  logic        inject_match;
  logic        inject_bank;
  logic        tracker_hit;
  logic        clear_hit;
  logic        insert_hit;
  logic        write_hit;
  logic        slot0_match;
  logic        slot1_match;
  logic        slot0_self;
  logic        slot1_self;
  logic        slot0_fail;
  logic        slot0_good;
  logic        slot1_good;
  logic        slot1_fail;
  logic        word_pair;

  // queue of two requests {addr, slot}
  assign insert_full = queue_count == 2'd2;
  assign issue_read = (queue_count != 2'd0) && !stage2_valid && !tracker_select && !clear_active;
  assign queue_head = queue_entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, insert_push} - {1'b0, issue_read};
      if (insert_push) begin
        write_pointer <= !write_pointer;
      end
      if (issue_read) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_push) begin
      queue_entry[write_pointer] <= {insert_addr, insert_slot};
    end
  end

  // read, capture, then decide and write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      forward_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_read;
      stage2_valid <= stage1_valid;
      forward_valid <= insert_write;
    end
  end

  always_ff @(posedge clk) begin
    stage1_request <= queue_head;
    stage2_request <= stage1_request;
    if (insert_write) begin
      forward_addr <= stage2_request[39:32];
      forward_word <= write_word;
    end
  end

  assign current_word = (forward_valid && forward_addr == stage2_request[39:32]) ? forward_word : captured;
  assign bin_full = current_word[31] && current_word[63];
  assign merged_word = current_word[31] ? {stage2_request[31:0], current_word[31:0]}
                                        : {current_word[63:32], stage2_request[31:0]};
  assign insert_write = stage2_valid && !bin_full;
  assign insert_query_only = stage2_valid && bin_full;
  assign insert_idle = (queue_count == 2'd0) && !stage1_valid && !stage2_valid;

  // port select
  always_comb begin
    if (tracker_select) begin
      ce = tracker_ce;
      we = tracker_we;
      addr = tracker_addr;
      wdata = tracker_wdata;
    end else if (clear_active) begin
      ce = 1'b1;
      we = 1'b1;
      addr = clear_addr;
      wdata = 64'd0;
    end else if (insert_write) begin
      ce = 1'b1;
      we = 1'b1;
      addr = stage2_request[39:32];
      wdata = merged_word;
    end else if (issue_read) begin
      ce = 1'b1;
      we = 1'b0;
      addr = queue_head[39:32];
      wdata = merged_word;
    end else begin
      ce = search_read;
      we = 1'b0;
      addr = search_addr;
      wdata = merged_word;
    end
  end

  // error injection on every write to this bank
  // The address is compared for each write source apart and the hit taken
  // through the same priority as the port select, so the compares run beside
  // the select instead of after it.
  assign inject_bank = inj_mem == bank_number;
  assign tracker_hit = tracker_ce && tracker_we
                    && (!inj_addr_en || inj_addr == {2'b00, tracker_addr});
  assign clear_hit = !inj_addr_en || inj_addr == {2'b00, clear_addr};
  assign insert_hit = !inj_addr_en || inj_addr == {2'b00, stage2_request[39:32]};

  always_comb begin
    if (tracker_select) begin
      write_hit = tracker_hit;
    end else if (clear_active) begin
      write_hit = clear_hit;
    end else begin
      write_hit = insert_write && insert_hit;
    end
  end

  assign inject_match = inject_bank && write_hit;
  assign inj_done = inject_match && inj_armed;
  assign inj_skipped = inject_match && inj_counting && !inj_armed;

  // The insert write is flipped by its own address match, so the full-bin test
  // that enables it stays off the data pins and the forward register.
  assign insert_flip = inj_armed && inject_bank && insert_hit;
  assign insert_word = insert_flip ? merged_word ^ inj_mask : merged_word;
  assign port_word = inj_done ? wdata ^ inj_mask : wdata;
  assign write_word = (tracker_select || clear_active) ? port_word : insert_word;

  sram_256x64 u_sram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(write_word),
    .rdata(rdata)
  );

  // capture register, loaded only after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= ce && !we;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_last),
    .test_enable(test_enable),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= rdata;
  end

  // compare units
  compare_slot u_compare0 (
    .slot(captured[31:0]),
    .enable(compare_enable),
    .query_index(query_index),
    .range_low(range_low),
    .range_high(range_high),
    .azimuth_low(azimuth_low),
    .azimuth_high(azimuth_high),
    .doppler_low(doppler_low),
    .doppler_high(doppler_high),
    .good(slot0_good),
    .match(slot0_match),
    .self_hit(slot0_self),
    .parity_fail(slot0_fail)
  );

  compare_slot u_compare1 (
    .slot(captured[63:32]),
    .enable(compare_enable),
    .query_index(query_index),
    .range_low(range_low),
    .range_high(range_high),
    .azimuth_low(azimuth_low),
    .azimuth_high(azimuth_high),
    .doppler_low(doppler_low),
    .doppler_high(doppler_high),
    .good(slot1_good),
    .match(slot1_match),
    .self_hit(slot1_self),
    .parity_fail(slot1_fail)
  );

  compare_pair u_pair (
    .word(captured),
    .good({slot1_good, slot0_good}),
    .enable(compare_enable),
    .eps_range(eps_range),
    .eps_azimuth(eps_azimuth),
    .eps_doppler(eps_doppler),
    .pair(word_pair)
  );

  // compare results, loaded only while a search is in the pipeline
  clock_gate u_compare_gate (
    .clk(clk),
    .enable(compare_load),
    .test_enable(test_enable),
    .gated_clk(compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    match <= {slot1_match, slot0_match};
    neighbor_index <= {captured[62:54], captured[30:22]};
    self_hit <= slot0_self || slot1_self;
    pair <= word_pair;
    parity_fail <= slot0_fail || slot1_fail;
  end

endmodule
