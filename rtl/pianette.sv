// Pianette-DCT top: detection clustering and tracking for a corner radar
module pianette #(
  parameter int GATING_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        det_valid,
  output logic        det_ready,
  input  logic [63:0] det_data,
  input  logic        det_last,
  input  logic        det_null,

  output logic        obj_valid,
  input  logic        obj_ready,
  output logic [63:0] obj_data,
  output logic        obj_last,

  output logic        safety_error,
  output logic        safety_corrected,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // the chains are stitched by the implementation flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out
);

  assign scan_out = '0;

  // clk domain reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (core_rst_n)
  );

  // Register port
  logic        acc_valid;
  logic        acc_we;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  reg_cdc u_reg_cdc (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  // Frame control signals
  logic        ingest_open;
  logic        frame_first;
  logic        last_accepted;
  logic        ingest_done;
  logic [9:0]  det_count;
  logic        count_start;
  logic        count_done;
  logic        label_start;
  logic        label_done;
  logic        resolve_start;
  logic        resolve_done;
  logic        centroid_start;
  logic        centroid_done;
  logic [8:0]  cluster_count;
  logic [7:0]  cluster_list_count;
  logic        predict_start;
  logic        predict_done;
  logic        gate_start;
  logic        gate_done;
  logic        assign_start;
  logic        assign_done;
  logic        update_start;
  logic        update_done;
  logic        grid_to_tracker_next;
  logic        clear_start;
  logic        clear_done;
  logic        track_init_start;
  logic        track_init_done;
  logic        trailer_start;
  logic        trailer_valid;
  logic [15:0] trailer_frame;
  logic [9:0]  trailer_detections;
  logic [8:0]  trailer_clusters;
  logic        trailer_done;
  logic        frame_error;
  logic [3:0]  phase;
  logic        busy;
  logic        init_done;
  logic [15:0] frames;
  logic [13:0] frame_cycles;

  // Working settings
  logic [3:0]  cfg_range_shift;
  logic [3:0]  cfg_azimuth_shift;
  logic [6:0]  cfg_eps_range;
  logic [6:0]  cfg_eps_azimuth;
  logic [6:0]  cfg_eps_doppler;
  logic [4:0]  cfg_core_min;
  logic [14:0] cfg_gate;
  logic [7:0]  cfg_proc_noise;
  logic [7:0]  cfg_meas_noise;
  logic [3:0]  cfg_miss_limit;
  logic [3:0]  cfg_confirm_hits;

  // Error injection and reporting
  logic        inj_armed;
  logic        inj_counting;
  logic [3:0]  inj_mem;
  logic [9:0]  inj_addr;
  logic        inj_addr_en;
  logic [63:0] inj_mask;
  logic        ingest_inj_done;
  logic        ingest_inj_skipped;
  logic        ingest_parity_error;
  logic        neighbor_inj_done;
  logic        neighbor_inj_skipped;
  logic        neighbor_parity_error;
  logic        label_inj_done;
  logic        label_inj_skipped;
  logic        label_parity_error;
  logic        accum_inj_done;
  logic        accum_inj_skipped;
  logic        accum_parity_error;
  logic        tracker_inj_done;
  logic        tracker_inj_skipped;
  logic        tracker_parity_error;
  logic        inj_done;
  logic        inj_skipped;
  logic        parity_error;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;
  logic        cnt_dropped;
  logic        cnt_query_only;
  logic        cnt_cluster_drop;

  assign inj_done = ingest_inj_done || neighbor_inj_done || label_inj_done || accum_inj_done
                 || tracker_inj_done;
  assign inj_skipped = ingest_inj_skipped || neighbor_inj_skipped || label_inj_skipped
                    || accum_inj_skipped || tracker_inj_skipped;
  assign parity_error = ingest_parity_error || neighbor_parity_error || label_parity_error
                     || accum_parity_error || tracker_parity_error;

  // Clustering interconnect
  logic         ins_valid;
  logic [3:0]   ins_bank;
  logic [7:0]   ins_addr;
  logic [31:0]  ins_slot;
  logic [8:0]   ins_full;
  logic         ins_idle;
  logic [8:0]   ins_query_only;
  logic         dl_ce;
  logic [8:0]   dl_addr;
  logic         dl_acc_ce;
  logic [8:0]   dl_acc_addr;
  logic [63:0]  dl_rdata;
  logic         search_valid;
  logic [8:0]   search_index;
  logic         result_valid;
  logic [8:0]   result_index;
  logic         result_core;
  logic         result_query_only;
  logic [17:0]  result_match;
  logic [161:0] result_neighbor;
  logic [8:0]   result_pair;
  logic         count_we;
  logic [8:0]   count_addr;
  logic [15:0]  count_entry;
  logic         copy_we;
  logic [8:0]   copy_addr;
  logic [15:0]  copy_entry;
  logic         copy_even_ce;
  logic [7:0]   copy_even_addr;
  logic         copy_odd_ce;
  logic [7:0]   copy_odd_addr;
  logic [15:0]  copy_even_entry;
  logic [15:0]  copy_odd_entry;
  logic [1:0]   copy_bad;
  logic         update_valid;
  logic [8:0]   update_index;
  logic [8:0]   update_cluster;
  logic         update_first;
  logic         resolve_end;
  logic [8:0]   label_cluster_count;

  // Tracker interconnect
  logic         cl_rd_en;
  logic [6:0]   cl_rd_addr;
  logic [63:0]  cl_rd_sums;
  logic [63:0]  cl_rd_extents;
  logic [8:0]   tg_ce;
  logic [8:0]   tg_we;
  logic [71:0]  tg_addr;
  logic [575:0] tg_wdata;
  logic [575:0] tg_rdata;
  logic         obj_wr_valid;
  logic [63:0]  obj_wr_data;
  logic         obj_wr_ready;

  // Frame control
  frame_control u_frame (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ingest_open        (ingest_open),
    .frame_first        (frame_first),
    .last_accepted      (last_accepted),
    .ingest_done        (ingest_done),
    .det_count          (det_count),
    .count_start        (count_start),
    .count_done         (count_done),
    .label_start        (label_start),
    .label_done         (label_done),
    .resolve_start      (resolve_start),
    .resolve_done       (resolve_done),
    .centroid_start     (centroid_start),
    .centroid_done      (centroid_done),
    .cluster_count      (cluster_count),
    .predict_start      (predict_start),
    .predict_done       (predict_done),
    .gate_start         (gate_start),
    .gate_done          (gate_done),
    .assign_start       (assign_start),
    .assign_done        (assign_done),
    .update_start       (update_start),
    .update_done        (update_done),
    .grid_to_tracker_next (grid_to_tracker_next),
    .clear_start        (clear_start),
    .clear_done         (clear_done),
    .track_init_start   (track_init_start),
    .track_init_done    (track_init_done),
    .trailer_start      (trailer_start),
    .trailer_valid      (trailer_valid),
    .trailer_frame      (trailer_frame),
    .trailer_detections (trailer_detections),
    .trailer_clusters   (trailer_clusters),
    .trailer_done       (trailer_done),
    .parity_error       (parity_error),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .frame_error        (frame_error),
    .phase              (phase),
    .busy               (busy),
    .init_done          (init_done),
    .frames             (frames),
    .frame_cycles       (frame_cycles)
  );

  // Registers
  regs #(
    .GATING_LANES (GATING_LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .acc_valid         (acc_valid),
    .acc_we            (acc_we),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .init_done         (init_done),
    .busy              (busy),
    .phase             (phase),
    .frames            (frames),
    .frame_first       (frame_first),
    .cnt_dropped       (cnt_dropped),
    .cnt_query_only    (cnt_query_only),
    .cnt_cluster_drop  (cnt_cluster_drop),
    .parity_error      (parity_error),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .inj_done          (inj_done),
    .inj_skipped       (inj_skipped),
    .inj_armed         (inj_armed),
    .inj_counting      (inj_counting),
    .inj_mem           (inj_mem),
    .inj_addr          (inj_addr),
    .inj_addr_en       (inj_addr_en),
    .inj_mask          (inj_mask),
    .cfg_range_shift   (cfg_range_shift),
    .cfg_azimuth_shift (cfg_azimuth_shift),
    .cfg_eps_range     (cfg_eps_range),
    .cfg_eps_azimuth   (cfg_eps_azimuth),
    .cfg_eps_doppler   (cfg_eps_doppler),
    .cfg_core_min      (cfg_core_min),
    .cfg_gate          (cfg_gate),
    .cfg_proc_noise    (cfg_proc_noise),
    .cfg_meas_noise    (cfg_meas_noise),
    .cfg_miss_limit    (cfg_miss_limit),
    .cfg_confirm_hits  (cfg_confirm_hits),
    .safety_error      (safety_error),
    .safety_corrected  (safety_corrected)
  );

  // Ingest and detection list
  ingest u_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .det_valid         (det_valid),
    .det_data          (det_data),
    .det_last          (det_last),
    .det_null          (det_null),
    .det_ready         (det_ready),
    .ingest_open       (ingest_open),
    .frame_first       (frame_first),
    .last_accepted     (last_accepted),
    .ingest_done       (ingest_done),
    .det_count         (det_count),
    .cfg_range_shift   (cfg_range_shift),
    .cfg_azimuth_shift (cfg_azimuth_shift),
    .ins_valid         (ins_valid),
    .ins_bank          (ins_bank),
    .ins_addr          (ins_addr),
    .ins_slot          (ins_slot),
    .ins_full          (ins_full),
    .ins_idle          (ins_idle),
    .ins_query_only    (ins_query_only),
    .dl_ce             (dl_ce),
    .dl_addr           (dl_addr),
    .dl_acc_ce         (dl_acc_ce),
    .dl_acc_addr       (dl_acc_addr),
    .dl_rdata          (dl_rdata),
    .cnt_dropped       (cnt_dropped),
    .cnt_query_only    (cnt_query_only),
    .inj_armed         (inj_armed),
    .inj_counting      (inj_counting),
    .inj_mem           (inj_mem),
    .inj_addr          (inj_addr),
    .inj_addr_en       (inj_addr_en),
    .inj_mask          (inj_mask),
    .inj_done          (ingest_inj_done),
    .inj_skipped       (ingest_inj_skipped),
    .parity_error      (ingest_parity_error)
  );

  // Grid and neighbour search
  neighbor u_neighbor (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .count_start       (count_start),
    .count_done        (count_done),
    .clear_start       (clear_start),
    .clear_done        (clear_done),
    .grid_to_tracker_next (grid_to_tracker_next),
    .tg_ce             (tg_ce),
    .tg_we             (tg_we),
    .tg_addr           (tg_addr),
    .tg_wdata          (tg_wdata),
    .tg_rdata          (tg_rdata),
    .cfg_eps_range     (cfg_eps_range),
    .cfg_eps_azimuth   (cfg_eps_azimuth),
    .cfg_eps_doppler   (cfg_eps_doppler),
    .cfg_core_min      (cfg_core_min),
    .cfg_range_shift   (cfg_range_shift),
    .cfg_azimuth_shift (cfg_azimuth_shift),
    .det_count         (det_count),
    .ins_valid         (ins_valid),
    .ins_bank          (ins_bank),
    .ins_addr          (ins_addr),
    .ins_slot          (ins_slot),
    .ins_full          (ins_full),
    .ins_idle          (ins_idle),
    .ins_query_only    (ins_query_only),
    .dl_ce             (dl_ce),
    .dl_addr           (dl_addr),
    .dl_rdata          (dl_rdata),
    .search_valid      (search_valid),
    .search_index      (search_index),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_core       (result_core),
    .result_query_only (result_query_only),
    .result_match      (result_match),
    .result_neighbor   (result_neighbor),
    .result_pair       (result_pair),
    .count_we          (count_we),
    .count_addr        (count_addr),
    .count_entry       (count_entry),
    .inj_armed         (inj_armed),
    .inj_counting      (inj_counting),
    .inj_mem           (inj_mem),
    .inj_addr          (inj_addr),
    .inj_addr_en       (inj_addr_en),
    .inj_mask          (inj_mask),
    .inj_done          (neighbor_inj_done),
    .inj_skipped       (neighbor_inj_skipped),
    .parity_error      (neighbor_parity_error)
  );

  // Labelling and parent table
  label u_label (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .label_start         (label_start),
    .label_done          (label_done),
    .resolve_start       (resolve_start),
    .det_count           (det_count),
    .search_valid        (search_valid),
    .search_index        (search_index),
    .result_valid        (result_valid),
    .result_index        (result_index),
    .result_core         (result_core),
    .result_query_only   (result_query_only),
    .result_match        (result_match),
    .result_neighbor     (result_neighbor),
    .result_pair         (result_pair),
    .count_we            (count_we),
    .count_addr          (count_addr),
    .count_entry         (count_entry),
    .copy_we             (copy_we),
    .copy_addr           (copy_addr),
    .copy_entry          (copy_entry),
    .copy_even_ce        (copy_even_ce),
    .copy_even_addr      (copy_even_addr),
    .copy_odd_ce         (copy_odd_ce),
    .copy_odd_addr       (copy_odd_addr),
    .copy_even_entry     (copy_even_entry),
    .copy_odd_entry      (copy_odd_entry),
    .copy_bad            (copy_bad),
    .update_valid        (update_valid),
    .update_index        (update_index),
    .update_cluster      (update_cluster),
    .update_first        (update_first),
    .resolve_end         (resolve_end),
    .label_cluster_count (label_cluster_count),
    .inj_armed           (inj_armed),
    .inj_counting        (inj_counting),
    .inj_mem             (inj_mem),
    .inj_addr            (inj_addr),
    .inj_addr_en         (inj_addr_en),
    .inj_mask            (inj_mask),
    .inj_done            (label_inj_done),
    .inj_skipped         (label_inj_skipped),
    .parity_error        (label_parity_error)
  );

  // Accumulators and cluster list
  accum u_accum (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .resolve_done        (resolve_done),
    .centroid_start      (centroid_start),
    .centroid_done       (centroid_done),
    .cluster_count       (cluster_count),
    .cluster_list_count  (cluster_list_count),
    .cl_rd_en            (cl_rd_en),
    .cl_rd_addr          (cl_rd_addr),
    .cl_rd_sums          (cl_rd_sums),
    .cl_rd_extents       (cl_rd_extents),
    .cnt_cluster_drop    (cnt_cluster_drop),
    .copy_we             (copy_we),
    .copy_addr           (copy_addr),
    .copy_entry          (copy_entry),
    .copy_even_ce        (copy_even_ce),
    .copy_even_addr      (copy_even_addr),
    .copy_odd_ce         (copy_odd_ce),
    .copy_odd_addr       (copy_odd_addr),
    .copy_even_entry     (copy_even_entry),
    .copy_odd_entry      (copy_odd_entry),
    .copy_bad            (copy_bad),
    .update_valid        (update_valid),
    .update_index        (update_index),
    .update_cluster      (update_cluster),
    .update_first        (update_first),
    .resolve_end         (resolve_end),
    .label_cluster_count (label_cluster_count),
    .dl_acc_ce           (dl_acc_ce),
    .dl_acc_addr         (dl_acc_addr),
    .dl_rdata            (dl_rdata),
    .inj_armed           (inj_armed),
    .inj_counting        (inj_counting),
    .inj_mem             (inj_mem),
    .inj_addr            (inj_addr),
    .inj_addr_en         (inj_addr_en),
    .inj_mask            (inj_mask),
    .inj_done            (accum_inj_done),
    .inj_skipped         (accum_inj_skipped),
    .parity_error        (accum_parity_error)
  );

  // Tracker
  tracker #(
    .GATING_LANES (GATING_LANES)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .track_init_start   (track_init_start),
    .track_init_done    (track_init_done),
    .predict_start      (predict_start),
    .predict_done       (predict_done),
    .gate_start         (gate_start),
    .gate_done          (gate_done),
    .assign_start       (assign_start),
    .assign_done        (assign_done),
    .update_start       (update_start),
    .update_done        (update_done),
    .frame_error        (frame_error),
    .frame_cycles       (frame_cycles),
    .cluster_list_count (cluster_list_count),
    .cl_rd_en           (cl_rd_en),
    .cl_rd_addr         (cl_rd_addr),
    .cl_rd_sums         (cl_rd_sums),
    .cl_rd_extents      (cl_rd_extents),
    .tg_ce              (tg_ce),
    .tg_we              (tg_we),
    .tg_addr            (tg_addr),
    .tg_wdata           (tg_wdata),
    .tg_rdata           (tg_rdata),
    .obj_wr_valid       (obj_wr_valid),
    .obj_wr_data        (obj_wr_data),
    .obj_wr_ready       (obj_wr_ready),
    .cfg_gate           (cfg_gate),
    .cfg_proc_noise     (cfg_proc_noise),
    .cfg_meas_noise     (cfg_meas_noise),
    .cfg_miss_limit     (cfg_miss_limit),
    .cfg_confirm_hits   (cfg_confirm_hits),
    .inj_armed          (inj_armed),
    .inj_counting       (inj_counting),
    .inj_mem            (inj_mem),
    .inj_addr           (inj_addr),
    .inj_addr_en        (inj_addr_en),
    .inj_mask           (inj_mask),
    .inj_done           (tracker_inj_done),
    .inj_skipped        (tracker_inj_skipped),
    .parity_error       (tracker_parity_error),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable)
  );

  // Object stream
  output_stream u_output (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .obj_wr_valid       (obj_wr_valid),
    .obj_wr_data        (obj_wr_data),
    .obj_wr_ready       (obj_wr_ready),
    .trailer_start      (trailer_start),
    .trailer_valid      (trailer_valid),
    .trailer_frame      (trailer_frame),
    .trailer_detections (trailer_detections),
    .trailer_clusters   (trailer_clusters),
    .trailer_done       (trailer_done),
    .obj_valid          (obj_valid),
    .obj_data           (obj_data),
    .obj_last           (obj_last),
    .obj_ready          (obj_ready)
  );

endmodule
