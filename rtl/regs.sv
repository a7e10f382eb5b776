// Register file in the clk domain, answering single-cycle access strobes from
// the register-port crossing with a plain read mux. The settings are copied
// into clamped working registers when a frame's first transfer is accepted, a
// write in that same cycle going straight through. It also keeps the event
// counters, the sticky error flag and the error-injection control.
module regs
  import pianette_pkg::*;
#(
  parameter int GATING_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        acc_valid,
  input  logic        acc_we,
  input  logic [9:0]  acc_addr,
  // reserved bits of a write are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] acc_rdata,

  input  logic        init_done,
  input  logic        busy,
  input  logic [3:0]  phase,
  input  logic [15:0] frames,
  input  logic        frame_first,

  input  logic        cnt_dropped,
  input  logic        cnt_query_only,
  input  logic        cnt_cluster_drop,
  input  logic        parity_error,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,

  input  logic        inj_done,
  input  logic        inj_skipped,
  output logic        inj_armed,
  output logic        inj_counting,
  output logic [3:0]  inj_mem,
  output logic [9:0]  inj_addr,
  output logic        inj_addr_en,
  output logic [63:0] inj_mask,

  output logic [3:0]  cfg_range_shift,
  output logic [3:0]  cfg_azimuth_shift,
  output logic [6:0]  cfg_eps_range,
  output logic [6:0]  cfg_eps_azimuth,
  output logic [6:0]  cfg_eps_doppler,
  output logic [4:0]  cfg_core_min,
  output logic [14:0] cfg_gate,
  output logic [7:0]  cfg_proc_noise,
  output logic [7:0]  cfg_meas_noise,
  output logic [3:0]  cfg_miss_limit,
  output logic [3:0]  cfg_confirm_hits,

  output logic        safety_error,
  output logic        safety_corrected
);

  // Write decode
  logic write;
  logic write_status;
  logic write_binning;
  logic write_epsilon;
  logic write_core_min;
  logic write_gate;
  logic write_noise;
  logic write_track_rules;
  logic write_inject;
  logic write_inject_where;
  logic write_settings;

  assign write = acc_valid && acc_we;
  assign write_status = write && acc_addr == REG_STATUS;
  assign write_binning = write && acc_addr == REG_BINNING;
  assign write_epsilon = write && acc_addr == REG_EPSILON;
  assign write_core_min = write && acc_addr == REG_CORE_MIN;
  assign write_gate = write && acc_addr == REG_GATE;
  assign write_noise = write && acc_addr == REG_NOISE;
  assign write_track_rules = write && acc_addr == REG_TRACK_RULES;
  assign write_inject = write && acc_addr == REG_INJECT;
  assign write_inject_where = write && acc_addr == REG_INJECT_WHERE;
  assign write_settings = write_binning || write_epsilon || write_core_min || write_gate
                       || write_noise || write_track_rules;

  // Settings as written
  logic [3:0]  range_shift;
  logic [3:0]  azimuth_shift;
  logic [6:0]  eps_range;
  logic [6:0]  eps_azimuth;
  logic [6:0]  eps_doppler;
  logic [4:0]  core_min;
  logic [14:0] gate;
  logic [7:0]  proc_noise;
  logic [7:0]  meas_noise;
  logic [3:0]  miss_limit;
  logic [3:0]  confirm_hits;

  // Settings after this cycle's write, the source of the working copies
  logic [3:0]  range_shift_next;
  logic [3:0]  azimuth_shift_next;
  logic [6:0]  eps_range_next;
  logic [6:0]  eps_azimuth_next;
  logic [6:0]  eps_doppler_next;
  logic [4:0]  core_min_next;
  logic [14:0] gate_next;
  logic [7:0]  proc_noise_next;
  logic [7:0]  meas_noise_next;
  logic [3:0]  miss_limit_next;
  logic [3:0]  confirm_hits_next;

  assign range_shift_next = write_binning ? acc_wdata[3:0] : range_shift;
  assign azimuth_shift_next = write_binning ? acc_wdata[11:8] : azimuth_shift;
  assign eps_range_next = write_epsilon ? acc_wdata[6:0] : eps_range;
  assign eps_azimuth_next = write_epsilon ? acc_wdata[14:8] : eps_azimuth;
  assign eps_doppler_next = write_epsilon ? acc_wdata[22:16] : eps_doppler;
  assign core_min_next = write_core_min ? acc_wdata[4:0] : core_min;
  assign gate_next = write_gate ? acc_wdata[14:0] : gate;
  assign proc_noise_next = write_noise ? acc_wdata[7:0] : proc_noise;
  assign meas_noise_next = write_noise ? acc_wdata[15:8] : meas_noise;
  assign miss_limit_next = write_track_rules ? acc_wdata[3:0] : miss_limit;
  assign confirm_hits_next = write_track_rules ? acc_wdata[7:4] : confirm_hits;

  // Settings registers
  // Both gates stay open while rst_n is low, so the flip-flops behind them see
  // clock edges during reset. A simulation that starts with rst_n already low
  // gives the asynchronous reset no edge of its own.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (write_settings || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_shift <= RESET_RANGE_SHIFT;
      azimuth_shift <= RESET_AZIMUTH_SHIFT;
      eps_range <= RESET_EPS_RANGE;
      eps_azimuth <= RESET_EPS_AZIMUTH;
      eps_doppler <= RESET_EPS_DOPPLER;
      core_min <= RESET_CORE_MIN;
      gate <= RESET_GATE;
      proc_noise <= RESET_PROC_NOISE;
      meas_noise <= RESET_MEAS_NOISE;
      miss_limit <= RESET_MISS_LIMIT;
      confirm_hits <= RESET_CONFIRM_HITS;
    end else begin
      range_shift <= range_shift_next;
      azimuth_shift <= azimuth_shift_next;
      eps_range <= eps_range_next;
      eps_azimuth <= eps_azimuth_next;
      eps_doppler <= eps_doppler_next;
      core_min <= core_min_next;
      gate <= gate_next;
      proc_noise <= proc_noise_next;
      meas_noise <= meas_noise_next;
      miss_limit <= miss_limit_next;
      confirm_hits <= confirm_hits_next;
    end
  end

  // Working copies
  logic working_clk;

  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (frame_first || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_range_shift <= RESET_RANGE_SHIFT;
      cfg_azimuth_shift <= RESET_AZIMUTH_SHIFT;
      cfg_eps_range <= RESET_EPS_RANGE;
      cfg_eps_azimuth <= RESET_EPS_AZIMUTH;
      cfg_eps_doppler <= RESET_EPS_DOPPLER;
      cfg_core_min <= RESET_CORE_MIN;
      cfg_gate <= RESET_GATE;
      cfg_proc_noise <= RESET_PROC_NOISE;
      cfg_meas_noise <= RESET_MEAS_NOISE;
      cfg_miss_limit <= RESET_MISS_LIMIT;
      cfg_confirm_hits <= RESET_CONFIRM_HITS;
    end else begin
      cfg_range_shift <= range_shift_next < SHIFT_MIN ? SHIFT_MIN : range_shift_next;
      cfg_azimuth_shift <= azimuth_shift_next < SHIFT_MIN ? SHIFT_MIN : azimuth_shift_next;
      cfg_eps_range <= eps_range_next;
      cfg_eps_azimuth <= eps_azimuth_next;
      cfg_eps_doppler <= eps_doppler_next;
      cfg_core_min <= core_min_next == 5'd0 ? 5'd1 : core_min_next;
      cfg_gate <= gate_next;
      cfg_proc_noise <= proc_noise_next;
      cfg_meas_noise <= meas_noise_next;
      cfg_miss_limit <= miss_limit_next;
      cfg_confirm_hits <= confirm_hits_next;
    end
  end

  // Event counters
  logic        error_event;
  logic [15:0] dropped;
  logic [15:0] query_only;
  logic [15:0] cluster_drop;
  logic [7:0]  corrected_count;
  logic [7:0]  uncorrectable_count;
  logic [7:0]  parity_count;

  assign error_event = parity_error || ecc_uncorrectable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      query_only <= '0;
      cluster_drop <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      parity_count <= '0;
    end else begin
      if (cnt_dropped && dropped != '1) begin
        dropped <= dropped + 16'd1;
      end
      if (cnt_query_only && query_only != '1) begin
        query_only <= query_only + 16'd1;
      end
      if (cnt_cluster_drop && cluster_drop != '1) begin
        cluster_drop <= cluster_drop + 16'd1;
      end
      if (ecc_corrected && corrected_count != '1) begin
        corrected_count <= corrected_count + 8'd1;
      end
      if (ecc_uncorrectable && uncorrectable_count != '1) begin
        uncorrectable_count <= uncorrectable_count + 8'd1;
      end
      if (parity_error && parity_count != '1) begin
        parity_count <= parity_count + 8'd1;
      end
    end
  end

  // Safety flags
  // A new error wins over a write of 1 to STATUS.error in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      safety_error <= 1'b0;
      safety_corrected <= 1'b0;
    end else begin
      safety_error <= error_event || (safety_error && !(write_status && acc_wdata[0]));
      safety_corrected <= ecc_corrected;
    end
  end

  // Error injection control
  // The done and skipped pulses come from deep write-select logic in the units,
  // so they are registered first and applied one cycle late. The state seen by
  // the units and by a read is corrected for a pulse still held in the register,
  // which keeps a matching write in the next cycle from being changed or let pass
  // twice. A write to INJECT or INJECT_WHERE in the cycle of a pulse wins as before.
  logic [3:0] inject_memory;
  logic [5:0] inject_first_bit;
  logic [5:0] inject_second_bit;
  logic       inject_flip_first;
  logic       inject_flip_second;
  logic       inject_armed;
  logic [9:0] inject_address;
  logic       inject_match;
  logic [3:0] inject_pass_count;
  logic       done_held;
  logic       skipped_held;
  logic       armed_now;
  logic [3:0] pass_count_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_held <= 1'b0;
      skipped_held <= 1'b0;
    end else begin
      done_held <= inj_done && !write_inject;
      skipped_held <= inj_skipped && !write_inject_where;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_memory <= '0;
      inject_first_bit <= '0;
      inject_second_bit <= '0;
      inject_flip_first <= 1'b0;
      inject_flip_second <= 1'b0;
      inject_armed <= 1'b0;
    end else if (write_inject) begin
      inject_memory <= acc_wdata[3:0];
      inject_first_bit <= acc_wdata[13:8];
      inject_second_bit <= acc_wdata[21:16];
      inject_flip_first <= acc_wdata[24];
      inject_flip_second <= acc_wdata[25];
      inject_armed <= acc_wdata[31];
    end else if (done_held) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_address <= '0;
      inject_match <= 1'b0;
      inject_pass_count <= '0;
    end else if (write_inject_where) begin
      inject_address <= acc_wdata[9:0];
      inject_match <= acc_wdata[12];
      inject_pass_count <= acc_wdata[19:16];
    end else begin
      inject_pass_count <= pass_count_now;
    end
  end

  assign armed_now = inject_armed && !done_held;
  assign pass_count_now = (skipped_held && inject_pass_count != '0) ? inject_pass_count - 4'd1
                                                                    : inject_pass_count;

  assign inj_armed = armed_now && pass_count_now == '0;
  assign inj_counting = armed_now && pass_count_now != '0;
  assign inj_mem = inject_memory;
  assign inj_addr = inject_address;
  assign inj_addr_en = inject_match;
  assign inj_mask = ({63'd0, inject_flip_first} << inject_first_bit)
                  | ({63'd0, inject_flip_second} << inject_second_bit);

  // Read mux
  logic [1:0] lanes;

  assign lanes = 2'(GATING_LANES);

  always_comb begin
    acc_rdata = '0;
    case (acc_addr)
      REG_ID: acc_rdata = ID_VALUE;
      REG_CAPABILITY: begin
        acc_rdata[1:0] = lanes;
        acc_rdata[14:8] = 7'(TRACK_COUNT);
        acc_rdata[23:16] = 8'(CLUSTER_LIMIT);
      end
      REG_STATUS: begin
        acc_rdata[0] = safety_error;
        acc_rdata[1] = init_done;
        acc_rdata[2] = busy;
        acc_rdata[7:4] = phase;
      end
      REG_FRAMES: acc_rdata[15:0] = frames;
      REG_BINNING: begin
        acc_rdata[3:0] = range_shift;
        acc_rdata[11:8] = azimuth_shift;
      end
      REG_EPSILON: begin
        acc_rdata[6:0] = eps_range;
        acc_rdata[14:8] = eps_azimuth;
        acc_rdata[22:16] = eps_doppler;
      end
      REG_CORE_MIN: acc_rdata[4:0] = core_min;
      REG_GATE: acc_rdata[14:0] = gate;
      REG_NOISE: begin
        acc_rdata[7:0] = proc_noise;
        acc_rdata[15:8] = meas_noise;
      end
      REG_TRACK_RULES: begin
        acc_rdata[3:0] = miss_limit;
        acc_rdata[7:4] = confirm_hits;
      end
      REG_DROPPED: acc_rdata[15:0] = dropped;
      REG_QUERY_ONLY: acc_rdata[15:0] = query_only;
      REG_CLUSTER_DROP: acc_rdata[15:0] = cluster_drop;
      REG_ERRORS: begin
        acc_rdata[7:0] = corrected_count;
        acc_rdata[15:8] = uncorrectable_count;
        acc_rdata[23:16] = parity_count;
      end
      REG_INJECT: begin
        acc_rdata[3:0] = inject_memory;
        acc_rdata[13:8] = inject_first_bit;
        acc_rdata[21:16] = inject_second_bit;
        acc_rdata[24] = inject_flip_first;
        acc_rdata[25] = inject_flip_second;
        acc_rdata[31] = armed_now;
      end
      REG_INJECT_WHERE: begin
        acc_rdata[9:0] = inject_address;
        acc_rdata[12] = inject_match;
        acc_rdata[19:16] = pass_count_now;
      end
      default: acc_rdata = '0;
    endcase
  end

endmodule
