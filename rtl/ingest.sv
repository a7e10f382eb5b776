// Detection intake with skid buffer, binning, detection-list write and grid insert
// request. A transfer waits in the two-entry skid buffer, is binned in the next
// stage and is committed from there. At commit it takes the next index, its
// detection-list word is written and its insert goes to the bank queue in
// u_neighbor. A full bank queue holds the commit, the skid buffer fills and
// det_ready falls.
module ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         det_valid,
  // bits 49:48 are replaced by the outside-grid flag and parity
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  det_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         det_last,
  input  logic         det_null,
  output logic         det_ready,

  input  logic         ingest_open,
  output logic         frame_first,
  output logic         last_accepted,
  output logic         ingest_done,
  output logic [9:0]   det_count,

  input  logic [3:0]   cfg_range_shift,
  input  logic [3:0]   cfg_azimuth_shift,

  output logic         ins_valid,
  output logic [3:0]   ins_bank,
  output logic [7:0]   ins_addr,
  output logic [31:0]  ins_slot,
  input  logic [8:0]   ins_full,
  input  logic         ins_idle,
  input  logic [8:0]   ins_query_only,

  input  logic         dl_ce,
  input  logic [8:0]   dl_addr,
  input  logic         dl_acc_ce,
  input  logic [8:0]   dl_acc_addr,
  output logic [63:0]  dl_rdata,

  output logic         cnt_dropped,
  output logic         cnt_query_only,

  input  logic         inj_armed,
  input  logic         inj_counting,
  input  logic [3:0]   inj_mem,
  input  logic [9:0]   inj_addr,
  input  logic         inj_addr_en,
  input  logic [63:0]  inj_mask,
  output logic         inj_done,
  output logic         inj_skipped,
  output logic         parity_error
);

  localparam logic [3:0] MEMORY_NUMBER = 4'd9;

  // skid buffer
  logic [63:0] skid_entry [2];
  logic [1:0]  skid_count;
  logic        skid_read_pointer;
  logic        skid_write_pointer;
  logic [63:0] skid_head;
  logic        accept;
  logic        closed;
  logic        in_frame;

  // binning stage
  logic        bin_valid;
  logic        bin_null;
  logic        bin_last;
  logic [61:0] bin_data;
  logic        bin_outside;
  logic [3:0]  bin_bank;
  logic [7:0]  bin_addr;
  logic [20:0] bin_fields;
  logic        bin_take;

  // the bins themselves are only needed for the outside flag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  range_bin;
  logic [8:0]  azimuth_bin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  range_offset;
  logic [3:0]  range_third;
  logic [1:0]  range_residue;
  logic [6:0]  azimuth_offset;
  logic [3:0]  azimuth_third;
  logic [1:0]  azimuth_residue;
  logic [6:0]  doppler;
  logic        outside;

  // commit
  logic        store;
  logic        drop;
  logic        commit;
  logic        stall;
  logic        frame_ended;
  logic [9:0]  index;
  logic [63:0] list_word;
  logic [30:0] slot_fields;
  logic [9:0]  query_only_pending;
  logic [3:0]  query_only_found;

  // memory port
  logic        ce;
  logic        we;
  logic [8:0]  addr;
  logic [63:0] write_word;
  logic [63:0] rdata;
  logic        read_last;
  logic        capture_clock;
  logic        inject_hit;
  logic        inject_match;

  // skid buffer
  assign det_ready = ingest_open && !closed && skid_count != 2'd2;
  assign accept = det_valid && det_ready;
  assign frame_first = accept && !in_frame;
  assign last_accepted = accept && det_last;
  assign skid_head = skid_entry[skid_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
      closed <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(accept) - 2'(bin_take);
      if (accept) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (bin_take) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      if (last_accepted) begin
        closed <= 1'b1;
        in_frame <= 1'b0;
      end else if (!ingest_open) begin
        closed <= 1'b0;
      end else if (accept) begin
        in_frame <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_entry[skid_write_pointer] <= {det_null, det_last, det_data[63:50], det_data[47:0]};
    end
  end

  // binning
  grid_binning u_binning (
    .range_code(skid_head[15:0]),
    .azimuth_code(skid_head[47:32]),
    .doppler_code(skid_head[31:25]),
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

  assign bin_take = skid_count != 2'd0 && (!bin_valid || commit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else if (bin_take) begin
      bin_valid <= 1'b1;
    end else if (commit) begin
      bin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_take) begin
      bin_null <= skid_head[63];
      bin_last <= skid_head[62];
      bin_data <= skid_head[61:0];
      bin_outside <= outside;
      bin_bank <= 4'(range_residue * 3) + 4'(azimuth_residue);
      bin_addr <= {range_third, azimuth_third};
      bin_fields <= {range_offset, azimuth_offset, doppler};
    end
  end

  // commit: store, drop or end the frame
  assign store = !bin_null && !index[9];
  assign drop = (bin_null && !bin_last) || (!bin_null && index[9]);
  assign stall = store && !bin_outside && ins_full[bin_bank];
  assign commit = bin_valid && !stall;

  assign slot_fields = {1'b1, index[8:0], bin_fields};
  assign ins_valid = commit && store && !bin_outside;
  assign ins_bank = bin_bank;
  assign ins_addr = bin_addr;
  assign ins_slot = {slot_fields, ^slot_fields};
  assign list_word = {bin_data[61:48], bin_outside, ^{bin_data, bin_outside}, bin_data[47:0]};
  assign cnt_dropped = commit && drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 10'd0;
      frame_ended <= 1'b0;
      ingest_done <= 1'b0;
    end else begin
      ingest_done <= frame_ended && ins_idle;
      if (frame_first) begin
        index <= 10'd0;
      end else if (commit && store) begin
        index <= index + 10'd1;
      end
      if (commit && bin_last) begin
        frame_ended <= 1'b1;
      end else if (ins_idle) begin
        frame_ended <= 1'b0;
      end
    end
  end

  assign det_count = index;

  // query-only pulses, one a cycle
  always_comb begin
    query_only_found = 4'(commit && store && bin_outside);
    for (int bank = 0; bank < 9; bank++) begin
      query_only_found = query_only_found + 4'(ins_query_only[bank]);
    end
  end

  assign cnt_query_only = query_only_pending != 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_only_pending <= 10'd0;
    end else begin
      query_only_pending <= query_only_pending + 10'(query_only_found) - 10'(cnt_query_only);
    end
  end

  // detection list: commit write, then the clustering units' reads
  always_comb begin
    if (commit && store) begin
      ce = 1'b1;
      we = 1'b1;
      addr = index[8:0];
    end else if (dl_ce) begin
      ce = 1'b1;
      we = 1'b0;
      addr = dl_addr;
    end else begin
      ce = dl_acc_ce;
      we = 1'b0;
      addr = dl_acc_addr;
    end
  end

  // A stored detection has index 511 at most, so the compare with all ten bits
  // of the injection address also rejects word addresses beyond the list.
  assign inject_hit = inj_mem == MEMORY_NUMBER && (!inj_addr_en || inj_addr == index);
  assign inject_match = commit && store && inject_hit;
  assign inj_done = inject_match && inj_armed;
  assign inj_skipped = inject_match && inj_counting && !inj_armed;
  assign write_word = (inj_armed && inject_hit) ? list_word ^ inj_mask : list_word;

  sram_512x64 u_list (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(write_word),
    .rdata(rdata)
  );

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
    dl_rdata <= rdata;
  end

  // the readers check the parity of the words they read
  assign parity_error = 1'b0;

endmodule
