// Cluster accumulator and centroid. During count and label the two memories hold
// a copy of the parent table for u_label. During resolve every update reads the
// sums and extents words of its cluster and writes them back three cycles later,
// and an update that reads before the previous one of the same cluster has
// written takes that result from its register. The centroid phase divides by the
// count, multiplies and writes the cluster list over sums words 0 to 127.
module accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  output logic         resolve_done,
  input  logic         centroid_start,
  output logic         centroid_done,
  output logic [8:0]   cluster_count,
  output logic [7:0]   cluster_list_count,

  input  logic         cl_rd_en,
  input  logic [6:0]   cl_rd_addr,
  output logic [63:0]  cl_rd_sums,
  output logic [63:0]  cl_rd_extents,
  output logic         cnt_cluster_drop,

  input  logic         copy_we,
  input  logic [8:0]   copy_addr,
  input  logic [15:0]  copy_entry,
  input  logic         copy_even_ce,
  input  logic [7:0]   copy_even_addr,
  input  logic         copy_odd_ce,
  input  logic [7:0]   copy_odd_addr,
  output logic [15:0]  copy_even_entry,
  output logic [15:0]  copy_odd_entry,
  output logic [1:0]   copy_bad,

  input  logic         update_valid,
  input  logic [8:0]   update_index,
  input  logic [8:0]   update_cluster,
  input  logic         update_first,
  input  logic         resolve_end,
  input  logic [8:0]   label_cluster_count,

  output logic         dl_acc_ce,
  output logic [8:0]   dl_acc_addr,
  input  logic [63:0]  dl_rdata,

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

  localparam logic [3:0] SUMS_MEMORY = 4'd11;
  localparam logic [3:0] EXTENTS_MEMORY = 4'd12;

  // memory ports
  logic        sums_ce;
  logic        sums_we;
  logic [7:0]  sums_addr;
  logic [63:0] sums_write;
  logic [63:0] sums_rdata;
  logic [63:0] sums_captured;
  logic        sums_read_last;
  logic        sums_clock;
  logic        sums_inject;
  logic        extents_ce;
  logic        extents_we;
  logic [7:0]  extents_addr;
  logic [63:0] extents_write;
  logic [63:0] extents_rdata;
  logic [63:0] extents_captured;
  logic        extents_read_last;
  logic        extents_clock;
  logic        extents_inject;
  logic        count_copy;

  // updates
  logic        update_read;
  logic        forward;
  logic        stage1_valid;
  logic [6:0]  stage1_cluster;
  logic        stage1_first;
  logic        stage1_forward;
  logic        stage2_valid;
  logic [6:0]  stage2_cluster;
  logic        stage2_first;
  logic        stage2_forward;
  logic        stage3_valid;
  logic [6:0]  stage3_cluster;
  logic        write_pending;
  logic        update_write;
  logic [6:0]  result_cluster;
  logic [62:0] result_sums;
  logic [62:0] result_extents;
  logic [63:0] result_sums_word;
  logic [63:0] result_extents_word;
  logic [62:0] base_sums;
  logic [57:0] base_extents;
  logic [62:0] next_sums;
  logic [62:0] next_extents;
  logic [11:0] range_value;
  logic [11:0] azimuth_value;
  logic [11:0] doppler_value;
  logic        end_seen;
  logic        update_error;

  // centroid
  logic        centroid_active;
  logic [7:0]  list_length;
  logic [7:0]  read_cluster;
  logic [1:0]  phase;
  logic        extents_read;
  logic        extents1_valid;
  logic [6:0]  extents1_cluster;
  logic        extents2_valid;
  logic [6:0]  extents2_cluster;
  logic        reciprocal_ready;
  logic [16:0] reciprocal;
  logic [9:0]  reciprocal_count;
  logic [6:0]  reciprocal_cluster;
  logic [16:0] hold_reciprocal;
  logic [9:0]  hold_count;
  logic [6:0]  hold_cluster;
  logic        sums1_valid;
  logic        sums2_valid;
  logic [16:0] multiply_reciprocal;
  logic [9:0]  multiply_count;
  logic [6:0]  multiply_cluster;
  logic [2:0]  multiply_phase;
  logic [1:0]  multiply_later;
  logic [9:0]  list_count;
  logic [6:0]  list_pending_cluster;
  logic [2:0]  product_phase [3];
  logic signed [21:0] multiply_sum;
  logic [15:0] centre;
  logic [15:0] range_centre;
  logic [15:0] azimuth_centre;
  logic [63:0] list_word;
  logic [6:0]  list_cluster;
  logic        list_write;
  logic        list_write_pending;
  logic [7:0]  written;
  logic        centroid_finished;
  logic        centroid_error;

  // update read: sums, extents and the detection word in the same cycle
  assign update_read = update_valid && !update_cluster[8] && !update_cluster[7];
  assign cnt_cluster_drop = update_valid && update_first && (update_cluster[8] || update_cluster[7]);
  assign dl_acc_ce = update_read;
  assign dl_acc_addr = update_index;
  assign forward = (stage2_valid && stage2_cluster == update_cluster[6:0])
                || (stage3_valid && stage3_cluster == update_cluster[6:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      write_pending <= 1'b0;
      end_seen <= 1'b0;
      resolve_done <= 1'b0;
    end else begin
      stage1_valid <= update_read;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      write_pending <= stage2_valid || (write_pending && !update_write);
      resolve_done <= (resolve_end || end_seen) && !stage1_valid && !stage2_valid && !write_pending;
      if (resolve_end) begin
        end_seen <= 1'b1;
      end
      if (resolve_done) begin
        end_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_cluster <= update_cluster[6:0];
    stage1_first <= update_first;
    stage1_forward <= forward;
    stage2_cluster <= stage1_cluster;
    stage2_first <= stage1_first;
    stage2_forward <= stage1_forward;
    stage3_cluster <= stage2_cluster;
  end

  // one-cycle loop: forward mux, adders, min and max
  assign range_value = dl_rdata[15:4];
  assign azimuth_value = dl_rdata[47:36];
  assign doppler_value = dl_rdata[31:20];
  assign base_sums = stage2_forward ? result_sums : sums_captured[63:1];
  assign base_extents = stage2_forward ? result_extents[62:5] : extents_captured[63:6];

  always_comb begin
    logic [20:0] range_total;
    logic [20:0] azimuth_total;
    logic [20:0] doppler_total;
    logic [9:0]  count;
    logic [11:0] range_low;
    logic [11:0] range_high;
    logic [11:0] azimuth_low;
    logic [11:0] azimuth_high;
    if (stage2_first) begin
      range_total = 21'(range_value);
      azimuth_total = 21'(azimuth_value);
      doppler_total = 21'($signed(doppler_value));
      count = 10'd1;
      range_low = range_value;
      range_high = range_value;
      azimuth_low = azimuth_value;
      azimuth_high = azimuth_value;
    end else begin
      range_total = base_sums[62:42] + 21'(range_value);
      azimuth_total = base_sums[41:21] + 21'(azimuth_value);
      doppler_total = base_sums[20:0] + 21'($signed(doppler_value));
      count = base_extents[57:48] + 10'd1;
      range_low = (range_value < base_extents[47:36]) ? range_value : base_extents[47:36];
      range_high = (range_value > base_extents[35:24]) ? range_value : base_extents[35:24];
      azimuth_low = (azimuth_value < base_extents[23:12]) ? azimuth_value : base_extents[23:12];
      azimuth_high = (azimuth_value > base_extents[11:0]) ? azimuth_value : base_extents[11:0];
    end
    next_sums = {range_total, azimuth_total, doppler_total};
    next_extents = {count, range_low, range_high, azimuth_low, azimuth_high, 5'd0};
  end

  assign update_error = stage2_valid && (^dl_rdata || (!stage2_first && !stage2_forward
                                                       && (^sums_captured || ^extents_captured)));

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      result_cluster <= stage2_cluster;
      result_sums <= next_sums;
      result_extents <= next_extents;
    end
  end

  // parity is formed on the way to the memory, outside the one-cycle loop
  assign result_sums_word = {result_sums, ^result_sums};
  assign result_extents_word = {result_extents, ^result_extents};

  // the write waits one cycle when the next update reads
  assign update_write = write_pending && !update_read;

  // centroid: extents read, reciprocal, sums read, three multiplies, list write
  assign extents_read = centroid_active && phase == 2'd0 && read_cluster < list_length;
  assign list_write = list_write_pending;
  assign centroid_finished = centroid_active && (written + 8'(list_write)) == list_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid_active <= 1'b0;
      centroid_done <= 1'b0;
      extents1_valid <= 1'b0;
      extents2_valid <= 1'b0;
      sums1_valid <= 1'b0;
      sums2_valid <= 1'b0;
      multiply_later <= 2'd0;
      list_write_pending <= 1'b0;
      phase <= 2'd0;
      read_cluster <= 8'd0;
      written <= 8'd0;
    end else begin
      centroid_done <= centroid_finished;
      extents1_valid <= extents_read;
      extents2_valid <= extents1_valid;
      sums1_valid <= reciprocal_ready;
      sums2_valid <= sums1_valid;
      multiply_later <= {multiply_later[0], sums2_valid};
      list_write_pending <= product_phase[2][2];
      if (centroid_start) begin
        centroid_active <= 1'b1;
        phase <= 2'd0;
        read_cluster <= 8'd0;
        written <= 8'd0;
      end else if (centroid_active) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (extents_read) begin
          read_cluster <= read_cluster + 8'd1;
        end
        if (list_write) begin
          written <= written + 8'd1;
        end
        if (centroid_finished) begin
          centroid_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (centroid_start) begin
      list_length <= (label_cluster_count > 9'd128) ? 8'd128 : label_cluster_count[7:0];
      cluster_count <= label_cluster_count;
    end
    extents1_cluster <= read_cluster[6:0];
    extents2_cluster <= extents1_cluster;
    if (reciprocal_ready) begin
      hold_reciprocal <= reciprocal;
      hold_count <= reciprocal_count;
      hold_cluster <= reciprocal_cluster;
    end
    if (sums1_valid) begin
      multiply_reciprocal <= hold_reciprocal;
      multiply_count <= hold_count;
      multiply_cluster <= hold_cluster;
    end
    if (multiply_phase[2]) begin
      list_count <= multiply_count;
      list_pending_cluster <= multiply_cluster;
    end
    product_phase[0] <= multiply_phase;
    product_phase[1] <= product_phase[0];
    product_phase[2] <= product_phase[1];
    if (product_phase[2][0]) begin
      range_centre <= centre;
    end
    if (product_phase[2][1]) begin
      azimuth_centre <= centre;
    end
    if (product_phase[2][2]) begin
      list_word <= {range_centre, azimuth_centre, centre, list_count, 5'd0,
                    ^{range_centre, azimuth_centre, centre, list_count}};
      list_cluster <= list_pending_cluster;
    end
  end

  assign cluster_list_count = list_length;
  assign multiply_phase = {multiply_later, sums2_valid};

  centroid_reciprocal u_reciprocal (
    .clk(clk),
    .rst_n(rst_n),
    .start(extents2_valid),
    .count(extents_captured[63:54]),
    .cluster(extents2_cluster),
    .ready(reciprocal_ready),
    .quotient(reciprocal),
    .count_out(reciprocal_count),
    .cluster_out(reciprocal_cluster)
  );

  always_comb begin
    if (multiply_phase[0]) begin
      multiply_sum = $signed({1'b0, sums_captured[63:43]});
    end else if (multiply_phase[1]) begin
      multiply_sum = $signed({1'b0, sums_captured[42:22]});
    end else begin
      multiply_sum = $signed({sums_captured[21], sums_captured[21:1]});
    end
  end

  centroid_multiplier u_multiplier (
    .clk(clk),
    .sum(multiply_sum),
    .reciprocal(multiply_reciprocal),
    .saturate(!multiply_phase[2]),
    .centre(centre)
  );

  assign centroid_error = (extents2_valid && ^extents_captured) || (multiply_phase[0] && ^sums_captured);

  // sums memory: copy of even entries, updates, centroid, tracker reads
  assign count_copy = copy_we;

  always_comb begin
    sums_we = 1'b0;
    sums_addr = {1'b0, cl_rd_addr};
    sums_ce = cl_rd_en;
    if (count_copy && !copy_addr[0]) begin
      sums_ce = 1'b1;
      sums_we = 1'b1;
      sums_addr = copy_addr[8:1];
    end else if (copy_even_ce) begin
      sums_ce = 1'b1;
      sums_addr = copy_even_addr;
    end else if (update_read) begin
      sums_ce = 1'b1;
      sums_addr = {1'b0, update_cluster[6:0]};
    end else if (update_write) begin
      sums_ce = 1'b1;
      sums_we = 1'b1;
      sums_addr = {1'b0, result_cluster};
    end else if (reciprocal_ready) begin
      sums_ce = 1'b1;
      sums_addr = {1'b0, reciprocal_cluster};
    end else if (list_write) begin
      sums_ce = 1'b1;
      sums_we = 1'b1;
      sums_addr = {1'b0, list_cluster};
    end
  end

  always_comb begin
    extents_we = 1'b0;
    extents_addr = {1'b0, cl_rd_addr};
    extents_ce = cl_rd_en;
    if (count_copy && copy_addr[0]) begin
      extents_ce = 1'b1;
      extents_we = 1'b1;
      extents_addr = copy_addr[8:1];
    end else if (copy_odd_ce) begin
      extents_ce = 1'b1;
      extents_addr = copy_odd_addr;
    end else if (update_read) begin
      extents_ce = 1'b1;
      extents_addr = {1'b0, update_cluster[6:0]};
    end else if (update_write) begin
      extents_ce = 1'b1;
      extents_we = 1'b1;
      extents_addr = {1'b0, result_cluster};
    end else if (extents_read) begin
      extents_ce = 1'b1;
      extents_addr = read_cluster;
    end
  end

  // injection applies to accumulator and list writes, not to the table copy
  // The copies and the label reads belong to other phases than the update and
  // list writes, so the match is taken from the write sources alone and the
  // read selects of u_label stay off the data pins and the pulses.
  logic        sums_match_result;
  logic        sums_match_list;
  logic        extents_match_result;
  logic        sums_flip_result;
  logic        sums_flip_list;
  logic        extents_flip_result;
  logic [63:0] sums_result_data;
  logic [63:0] sums_list_data;
  logic [63:0] extents_result_data;

  assign sums_match_result = inj_mem == SUMS_MEMORY
                          && (!inj_addr_en || inj_addr == {3'b000, result_cluster});
  assign sums_match_list = inj_mem == SUMS_MEMORY
                        && (!inj_addr_en || inj_addr == {3'b000, list_cluster});
  assign extents_match_result = inj_mem == EXTENTS_MEMORY
                             && (!inj_addr_en || inj_addr == {3'b000, result_cluster});
  assign sums_inject = !count_copy
                    && ((update_write && sums_match_result)
                        || (list_write && !update_read && !update_write && !reciprocal_ready
                            && sums_match_list));
  assign extents_inject = !count_copy && update_write && extents_match_result;
  assign inj_done = (sums_inject || extents_inject) && inj_armed;
  assign inj_skipped = (sums_inject || extents_inject) && inj_counting && !inj_armed;

  // write data with the flip applied per source
  assign sums_flip_result = inj_armed && sums_match_result;
  assign sums_flip_list = inj_armed && sums_match_list;
  assign extents_flip_result = inj_armed && extents_match_result;
  assign sums_result_data = sums_flip_result ? result_sums_word ^ inj_mask : result_sums_word;
  assign sums_list_data = sums_flip_list ? list_word ^ inj_mask : list_word;
  assign extents_result_data = extents_flip_result ? result_extents_word ^ inj_mask
                                                   : result_extents_word;

  always_comb begin
    if (update_write) begin
      sums_write = sums_result_data;
      extents_write = extents_result_data;
    end else if (list_write) begin
      sums_write = sums_list_data;
      extents_write = {48'd0, copy_entry};
    end else begin
      sums_write = {48'd0, copy_entry};
      extents_write = {48'd0, copy_entry};
    end
  end

  sram_256x64 u_sums (
    .clk(clk),
    .ce(sums_ce),
    .we(sums_we),
    .addr(sums_addr),
    .wdata(sums_write),
    .rdata(sums_rdata)
  );

  sram_256x64 u_extents (
    .clk(clk),
    .ce(extents_ce),
    .we(extents_we),
    .addr(extents_addr),
    .wdata(extents_write),
    .rdata(extents_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_read_last <= 1'b0;
      extents_read_last <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      sums_read_last <= sums_ce && !sums_we;
      extents_read_last <= extents_ce && !extents_we;
      parity_error <= update_error || centroid_error;
    end
  end

  clock_gate u_sums_gate (
    .clk(clk),
    .enable(sums_read_last),
    .test_enable(test_enable),
    .gated_clk(sums_clock)
  );

  clock_gate u_extents_gate (
    .clk(clk),
    .enable(extents_read_last),
    .test_enable(test_enable),
    .gated_clk(extents_clock)
  );

  always_ff @(posedge sums_clock) begin
    sums_captured <= sums_rdata;
  end

  always_ff @(posedge extents_clock) begin
    extents_captured <= extents_rdata;
  end

  // copies of parent entries, bits 63:16 must be zero
  assign copy_even_entry = sums_captured[15:0];
  assign copy_odd_entry = extents_captured[15:0];
  assign copy_bad = {|extents_captured[63:16], |sums_captured[63:16]};
  assign cl_rd_sums = sums_captured;
  assign cl_rd_extents = extents_captured;

endmodule
