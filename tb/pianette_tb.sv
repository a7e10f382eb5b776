// Self-checking top-level testbench of Pianette-DCT
`timescale 1ns/1ps

module pianette_tb;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY   = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FRAMES       = 12'h00C;
  localparam logic [11:0] ADDR_BINNING      = 12'h010;
  localparam logic [11:0] ADDR_EPSILON      = 12'h014;
  localparam logic [11:0] ADDR_CORE_MIN     = 12'h018;
  localparam logic [11:0] ADDR_GATE         = 12'h01C;
  localparam logic [11:0] ADDR_NOISE        = 12'h020;
  localparam logic [11:0] ADDR_TRACK_RULES  = 12'h024;
  localparam logic [11:0] ADDR_DROPPED      = 12'h030;
  localparam logic [11:0] ADDR_QUERY_ONLY   = 12'h034;
  localparam logic [11:0] ADDR_CLUSTER_DROP = 12'h038;
  localparam logic [11:0] ADDR_ERRORS       = 12'h03C;
  localparam logic [11:0] ADDR_INJECT       = 12'h040;
  localparam logic [11:0] ADDR_INJECT_WHERE = 12'h044;

  localparam logic [31:0] ID_VALUE     = 32'h5044_4354;
  localparam logic [31:0] INJECT_ARMED = 32'h8000_0000;
  localparam int          RW_COUNT     = 8;

  // Memory numbers for INJECT
  localparam int MEMORY_DETECTION_LIST = 9;
  localparam int MEMORY_EXTENTS        = 12;
  localparam logic [31:0] INJECT_FIELDS       = 32'h833F_3F0F;
  localparam logic [31:0] INJECT_WHERE_FIELDS = 32'h000F_13FF;

  // Timing
  localparam real DRIVE_DELAY     = 1.0;
  localparam real REG_HALF_PERIOD = 10.0;
  localparam real REG_CLK_PHASE   = 3.3;
  localparam real RESET_LENGTH    = 100.0;
  localparam real RESET_SETTLE    = 1.0;
  localparam real SHORT_RESET_START  = 4.0;
  localparam real SHORT_RESET_LENGTH = 10.0;
  localparam real TIME_LIMIT      = 30.0e6;
  localparam int  WATCHDOG_CYCLES = 100000;
  localparam int  ACK_TIMEOUT     = 400;
  localparam int  GRID_WORDS      = 256;
  localparam int  MAX_DETECTIONS  = 512;

  // The model takes the insert tail as 6 cycles. It is 3 when the last transfer
  // inserts nothing and up to 10 behind a burst into one bank.
  localparam int  INSERT_TAIL_BELOW = 3;
  localparam int  INSERT_TAIL_ABOVE = 4;

  // Case file depths, count word included
  localparam int DET_DEPTH    = 16385;
  localparam int OBJ_DEPTH    = 4097;
  localparam int TABLE_DEPTH  = 1025;
  localparam int FRAME_LIMIT  = 2048;
  localparam int OWN_DEPTH    = 1024;

  // Empty frame: a null transfer with det_last, and its trailer straight after rst_n
  localparam logic [65:0] EMPTY_TRANSFER = {1'b1, 1'b1, 64'h0};
  localparam logic [64:0] EMPTY_TRAILER  = {1'b1, 64'h8000_0000_0000_0000};

  // Ports
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        det_valid;
  logic        det_ready;
  logic [63:0] det_data;
  logic        det_last;
  logic        det_null;
  logic        obj_valid;
  logic        obj_ready;
  logic [63:0] obj_data;
  logic        obj_last;
  logic        safety_error;
  logic        safety_corrected;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  pianette dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .det_valid        (det_valid),
    .det_ready        (det_ready),
    .det_data         (det_data),
    .det_last         (det_last),
    .det_null         (det_null),
    .obj_valid        (obj_valid),
    .obj_ready        (obj_ready),
    .obj_data         (obj_data),
    .obj_last         (obj_last),
    .safety_error     (safety_error),
    .safety_corrected (safety_corrected),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run settings
  string       test_name;
  string       case_root;
  string       case_name;
  int unsigned seed;
  real         clk_period;
  logic [31:0] random_state;
  int          failures;
  longint      cycle;
  longint      last_progress;
  bit          checks_on;
  int          gating_lanes;

  // Case data
  logic [65:0] det_mem     [DET_DEPTH];
  logic [64:0] obj_mem     [OBJ_DEPTH];
  logic [43:0] cfg_mem     [TABLE_DEPTH];
  logic [79:0] inject_mem  [TABLE_DEPTH];
  logic [75:0] midcfg_mem  [TABLE_DEPTH];
  logic [31:0] meta_mem    [16];
  logic [19:0] cycles_mem  [FRAME_LIMIT + 1];
  int          det_frame_start [FRAME_LIMIT];
  int          obj_frame_end   [FRAME_LIMIT];
  int          case_frames;
  bit          case_grid_injection;

  // Frame cycles against the model, last transfer to trailer taken
  bit          cycle_check;
  bit          cycle_exact;
  int          cycle_below;
  int          cycle_above;
  int          tail_cut [FRAME_LIMIT];
  int          frame_cycles [FRAME_LIMIT];

  // Tracks seen in each frame of the case, by status
  logic [63:0] frame_live [FRAME_LIMIT];
  logic [63:0] frame_confirmed [FRAME_LIMIT];
  logic [63:0] frame_coasting [FRAME_LIMIT];
  logic [63:0] frame_trailer [FRAME_LIMIT];

  // Synthetic frames
  logic [65:0] own_mem [OWN_DEPTH];
  int          own_count;
  int          own_dropped_total;
  int          own_query_only_total;

  // Stimulus control
  int          ready_mode;
  int          ready_percent;
  int          ready_stall;
  bit          ready_wait;
  int          case_ready_mode;
  bit          det_gaps;
  bit          play_abandon;
  bit          play_running;

  // Clock-domain monitor
  bit          frame_closed;
  bit          obj_stalled;
  logic [64:0] stalled_word;
  int          since_release;
  int          dets_in_frame;
  int          words_in_frame;
  int          previous_track;
  logic [63:0] words_live;
  logic [63:0] words_confirmed;
  logic [63:0] words_coasting;
  bit          frame_order_ok;
  bit          frame_status_ok;
  int          expected_frame_number;
  int          trailers_taken;
  longint      last_accept_cycle;
  longint      worst_frame_cycles;
  int          corrected_pulses;
  bit          error_allowed;
  bit          error_was_high;
  bit          status_clear_pending;
  logic [64:0] last_trailer;

  // Expected object stream
  bit          expect_case;
  int          expect_position;
  int          expect_limit;
  int          expect_frame_offset;
  int          expect_first_frame;

  // Register master
  bit          reg_lock;
  bit          reg_aborted;
  real         ack_seen_time;
  int          reg_hold_max;
  logic [31:0] inflight_rdata;
  bit          inflight_done;
  bit          inflight_aborted;
  real         inflight_ack_time;

  // Register-port monitor
  bit          req_previous;
  bit          ack_previous;
  bit          acked_this_request;
  bit          reset_in_request;
  logic [31:0] held_rdata;

  // Mid-frame register writes still running
  int          midcfg_pending;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    clk_period = 8.68;
    if (!$value$plusargs("clk_ns=%f", clk_period)) begin
      void'($value$plusargs("period_ns=%f", clk_period));
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_PHASE);
    forever begin
      #(REG_HALF_PERIOD);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %s (cycle %0d, %0.2f ns)", message, cycle, $realtime);
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endtask

  // Monitors start after time 0, where gate-level runs give bench variables random values.
  initial begin
    @(posedge clk);
    forever begin
      @(negedge clk);
      if (checks_on) begin
        watch_clk_side();
      end
      if (checks_on && cycle - last_progress > longint'(WATCHDOG_CYCLES)) begin
        fail($sformatf("watchdog: no transfer or acknowledge for %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
      if (failures >= 20) begin
        finish_run();
      end
    end
  end

  initial begin
    @(posedge reg_clk);
    forever begin
      @(negedge reg_clk);
      if (checks_on) begin
        watch_register_port();
      end
    end
  end

  initial begin
    #(TIME_LIMIT);
    fail("time limit reached");
    finish_run();
  end

  // xorshift generator, so that a seed gives the same stimulus on every simulator
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Drive points
  // ------------------------------------------------------------------
  // Inputs change 1 ns after a rising edge and outputs are sampled on the
  // falling edge, so zero-delay netlists see no race with their clock trees.

  task automatic clk_drive_point();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_drive_point();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_clk_cycles(input int count);
    repeat (count) clk_drive_point();
  endtask

  // ------------------------------------------------------------------
  // Object ready
  // ------------------------------------------------------------------

  // Random mode mixes short gaps with stalls long enough to fill the output buffers. Some
  // stalls last until obj_valid has risen, as a sink that waits for valid would hold them.
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    case (ready_mode)
      0: obj_ready = 1'b1;
      1: begin
        if (ready_wait) begin
          obj_ready = 1'b0;
          if (obj_valid) begin
            ready_wait = 1'b0;
            ready_stall = random_below(4);
          end
        end else if (ready_stall > 0) begin
          ready_stall--;
          obj_ready = 1'b0;
        end else if (chance(4)) begin
          ready_wait = chance(30);
          ready_stall = 5 + random_below(36);
          obj_ready = 1'b0;
        end else begin
          obj_ready = chance(ready_percent);
        end
      end
      default: obj_ready = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------
  // Reset settling
  // ------------------------------------------------------------------
  // Outputs are checked for their reset level once the pin has been low for
  // RESET_SETTLE. A reset can fall in the time step of a sampling edge, and a
  // netlist clears its outputs through the reset synchroniser, the test-mode mux
  // and the reset buffer tree some delta cycles after the bench has sampled.

  realtime clk_reset_fall;
  realtime reg_reset_fall;

  always @(negedge rst_n) begin
    clk_reset_fall = $realtime;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_fall = $realtime;
  end

  function automatic bit clk_reset_settled();
    return !rst_n && $realtime >= clk_reset_fall + RESET_SETTLE;
  endfunction

  function automatic bit reg_reset_settled();
    return !reg_rst_n && $realtime >= reg_reset_fall + RESET_SETTLE;
  endfunction

  // ------------------------------------------------------------------
  // Clock-domain monitor
  // ------------------------------------------------------------------

  function automatic bit object_matches(input logic [64:0] expected, input logic [64:0] actual);
    logic [64:0] mask;
    mask = '1;
    if (expected[64] && !expected[63]) begin
      mask[21:0] = '0;
    end
    return ((expected ^ actual) & mask) == '0;
  endfunction

  function automatic void start_new_frame();
    frame_closed = 1'b0;
    dets_in_frame = 0;
    words_in_frame = 0;
    previous_track = -1;
    words_live = '0;
    words_confirmed = '0;
    words_coasting = '0;
    frame_order_ok = 1'b1;
    frame_status_ok = 1'b1;
  endfunction

  function automatic void compare_with_case(input logic [64:0] actual);
    logic [64:0] expected;
    if (expect_position > expect_limit) begin
      fail($sformatf("object word %h beyond the %0d words the case expects", actual, expect_limit));
      return;
    end
    expected = obj_mem[expect_position];
    if (expected[64]) begin
      expected[47:32] = expected[47:32] + 16'(expect_frame_offset);
    end
    if (!object_matches(expected, actual)) begin
      fail($sformatf("case %s object word %0d (frame %0d): expected %h, got %h",
                     case_name, expect_position - 1, trailers_taken - expect_first_frame,
                     expected, actual));
    end
    expect_position++;
  endfunction

  function automatic void compare_frame_cycles(input int frame, input int cycles);
    int expected;
    if (frame < 0 || frame >= case_frames) begin
      return;
    end
    expected = int'(cycles_mem[frame + 1]);
    if (cycle_exact && obj_mem[obj_frame_end[frame]][21:12] == 10'(MAX_DETECTIONS)) begin
      if (cycles != expected - tail_cut[frame]) begin
        fail($sformatf("case %s frame %0d took %0d cycles to its trailer, expected %0d (model %0d)",
                       case_name, frame, cycles, expected - tail_cut[frame], expected));
      end
    end else if (cycles < expected - cycle_below || cycles > expected + cycle_above) begin
      fail($sformatf("case %s frame %0d took %0d cycles from its last transfer to the trailer, model %0d",
                     case_name, frame, cycles, expected));
    end
  endfunction

  function automatic void take_object(input logic [64:0] word);
    int detections;
    last_progress = cycle;
    if (expect_case) begin
      compare_with_case(word);
    end
    if (!word[64]) begin
      if (int'(word[63:58]) <= previous_track) begin
        frame_order_ok = 1'b0;
      end
      if (word[57:56] == 2'd0) begin
        frame_status_ok = 1'b0;
      end
      previous_track = int'(word[63:58]);
      words_live[word[63:58]] = 1'b1;
      words_confirmed[word[63:58]] = word[57:56] == 2'd2;
      words_coasting[word[63:58]] = word[57:56] == 2'd3;
      words_in_frame++;
      return;
    end

    // trailer
    detections = dets_in_frame > MAX_DETECTIONS ? MAX_DETECTIONS : dets_in_frame;
    if (int'(word[47:32]) != (expected_frame_number & 32'hFFFF)) begin
      fail($sformatf("trailer %h carries frame %0d, expected %0d", word[63:0], word[47:32],
                     expected_frame_number));
    end
    if (word[62:56] != '0 || word[31:22] != '0) begin
      fail($sformatf("trailer %h has reserved bits set", word[63:0]));
    end
    if (word[63]) begin
      if (!frame_order_ok) begin
        fail("object words of a valid frame not in increasing track order");
      end
      if (!frame_status_ok) begin
        fail("object word of a valid frame with status 0");
      end
      if (int'(word[55:48]) != words_in_frame) begin
        fail($sformatf("trailer %h counts %0d objects, %0d were sent", word[63:0], word[55:48],
                       words_in_frame));
      end
      if (int'(word[21:12]) != detections) begin
        fail($sformatf("trailer %h counts %0d detections, %0d were sent", word[63:0], word[21:12],
                       detections));
      end
      if (word[11:9] != '0) begin
        fail($sformatf("trailer %h has reserved bits set", word[63:0]));
      end
    end else begin
      if (!safety_error && !status_clear_pending) begin
        fail("trailer with its valid bit clear while safety_error is low");
      end
    end
    if (expect_case && cycle_check) begin
      compare_frame_cycles(trailers_taken - expect_first_frame, int'(cycle - last_accept_cycle));
      if (trailers_taken - expect_first_frame < FRAME_LIMIT) begin
        frame_cycles[trailers_taken - expect_first_frame] = int'(cycle - last_accept_cycle);
      end
    end
    if (expect_case && trailers_taken - expect_first_frame < FRAME_LIMIT) begin
      frame_live[trailers_taken - expect_first_frame] = words_live;
      frame_confirmed[trailers_taken - expect_first_frame] = words_confirmed;
      frame_coasting[trailers_taken - expect_first_frame] = words_coasting;
      frame_trailer[trailers_taken - expect_first_frame] = word[63:0];
    end
    if (cycle - last_accept_cycle > worst_frame_cycles) begin
      worst_frame_cycles = cycle - last_accept_cycle;
    end
    last_trailer = word;
    expected_frame_number++;
    trailers_taken++;
    start_new_frame();
  endfunction

  function automatic void watch_clk_side();
    // reset
    if (!rst_n) begin
      if (clk_reset_settled()) begin
        if (det_ready) fail("det_ready high while rst_n is asserted");
        if (obj_valid) fail("obj_valid high while rst_n is asserted");
        if (safety_error) fail("safety_error high while rst_n is asserted");
        if (safety_corrected) fail("safety_corrected high while rst_n is asserted");
      end
      since_release = 0;
      obj_stalled = 1'b0;
      error_was_high = 1'b0;
      expected_frame_number = 0;
      last_progress = cycle;
      start_new_frame();
      return;
    end
    if (since_release < GRID_WORDS + 8) begin
      since_release++;
    end
    if (det_ready && since_release <= GRID_WORDS) begin
      fail($sformatf("det_ready high %0d cycles after rst_n, before the grid can be clear",
                     since_release));
    end

    // object stream stability
    if (obj_stalled) begin
      if (!obj_valid) begin
        fail($sformatf("obj_valid fell before word %h was taken", stalled_word[63:0]));
      end else if ({obj_last, obj_data} != stalled_word) begin
        fail($sformatf("object word changed from %h to %h while obj_ready was low",
                       stalled_word, {obj_last, obj_data}));
      end
    end
    obj_stalled = obj_valid && !obj_ready;
    stalled_word = {obj_last, obj_data};

    // frame sequencing
    if (frame_closed && det_ready) begin
      fail("det_ready high before the trailer of the previous frame was taken");
    end
    if (obj_valid && !frame_closed) begin
      fail("object word offered while no frame is being processed");
    end

    // safety flags
    if (safety_corrected) begin
      corrected_pulses++;
    end
    if (safety_error && !error_allowed && !error_was_high) begin
      fail("safety_error rose where no error was expected");
    end
    if (error_was_high && !safety_error && !status_clear_pending) begin
      fail("safety_error fell without a write to STATUS.error");
    end
    error_was_high = safety_error;

    // transfers
    if (det_valid && det_ready) begin
      last_progress = cycle;
      if (!det_null) begin
        dets_in_frame++;
      end
      if (det_last) begin
        frame_closed = 1'b1;
        last_accept_cycle = cycle;
      end
    end
    if (obj_valid && obj_ready) begin
      take_object({obj_last, obj_data});
    end
  endfunction


  // ------------------------------------------------------------------
  // Register-port monitor
  // ------------------------------------------------------------------

  function automatic void watch_register_port();
    bit in_reset;
    in_reset = !rst_n || !reg_rst_n;
    if ((clk_reset_settled() || reg_reset_settled()) && reg_ack) begin
      fail("reg_ack high while a reset is asserted");
    end
    if (reg_req && !req_previous) begin
      acked_this_request = 1'b0;
      reset_in_request = 1'b0;
    end
    if (reg_req && in_reset) begin
      reset_in_request = 1'b1;
    end
    if (reg_ack && !ack_previous) begin
      last_progress = cycle;
      if (!reg_req) begin
        fail("reg_ack rose without reg_req");
      end else if (acked_this_request && !reset_in_request) begin
        fail("reg_ack rose twice for one request");
      end
      acked_this_request = 1'b1;
      held_rdata = reg_rdata;
      if (reg_req && reg_we && reg_rdata != '0) begin
        fail($sformatf("write to %h acknowledged with reg_rdata %h", reg_addr, reg_rdata));
      end
    end else if (reg_ack && ack_previous && reg_rdata != held_rdata) begin
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", held_rdata,
                     reg_rdata));
    end
    if (!reg_ack && ack_previous && reg_req && !in_reset) begin
      fail("reg_ack fell while reg_req was high");
    end
    req_previous = reg_req;
    ack_previous = reg_ack;
  endfunction


  // ------------------------------------------------------------------
  // Register master
  // ------------------------------------------------------------------

  event request_raised;

  // One process drives the port. Clients queue on reg_lock and hand it a request.
  bit          server_request;
  bit          server_write;
  logic [11:0] server_address;
  logic [31:0] server_data;
  logic [31:0] server_rdata;
  bit          server_check;
  logic [31:0] server_expected;
  logic [31:0] server_mask;
  string       server_what;

  task automatic serve_register_access();
    int waited;
    reg_drive_point();
    while (!reg_rst_n) begin
      reg_drive_point();
    end
    if (server_write && server_address[11:2] == ADDR_STATUS[11:2] && server_data[0]) begin
      status_clear_pending = 1'b1;
    end
    reg_we = server_write;
    reg_addr = server_address;
    reg_wdata = server_write ? server_data : random_word();
    reg_req = 1'b1;
    ack_seen_time = 0.0;
    reg_aborted = 1'b0;
    -> request_raised;

    // acknowledge
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_aborted = 1'b1;
        break;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for a %0s of %h", server_write ? "write" : "read", server_address));
        break;
      end
    end
    server_rdata = reg_rdata;
    if (!reg_aborted) begin
      ack_seen_time = $realtime;
      repeat (random_below(reg_hold_max + 1)) begin
        @(negedge reg_clk);
      end
    end

    // release
    reg_drive_point();
    reg_req = 1'b0;
    reg_we = random_word() % 2 == 0;
    reg_addr = 12'(random_word());
    reg_wdata = random_word();
    waited = 0;
    while (!reg_aborted && reg_rst_n) begin
      @(negedge reg_clk);
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after reg_req fell (address %h)", server_address));
        break;
      end
    end
    status_clear_pending = 1'b0;
    if (server_check) begin
      check_read(server_address, server_rdata, server_expected, server_mask, server_what);
    end
  endtask

  initial begin
    @(posedge reg_clk);
    forever begin
      wait (server_request);
      serve_register_access();
      server_request = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    while (reg_lock) begin
      wait (!reg_lock);
    end
    reg_lock = 1'b1;
    server_write = write;
    server_address = address;
    server_data = data;
    server_check = 1'b0;
    server_request = 1'b1;
    wait (!server_request);
    rdata = server_rdata;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  function automatic void check_read(input logic [11:0] address, input logic [31:0] data,
                                     input logic [31:0] expected, input logic [31:0] mask,
                                     input string what);
    if (reg_aborted) begin
      fail($sformatf("read of %s aborted", what));
    end else if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", what, address, data,
                     expected, mask));
    end
  endfunction

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    while (reg_lock) begin
      wait (!reg_lock);
    end
    reg_lock = 1'b1;
    server_write = 1'b0;
    server_address = address;
    server_check = 1'b1;
    server_expected = expected;
    server_mask = mask;
    server_what = what;
    server_request = 1'b1;
    wait (!server_request);
    reg_lock = 1'b0;
  endtask

  task automatic inflight_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data);
    logic [31:0] rdata;
    inflight_done = 1'b0;
    reg_access(write, address, data, rdata);
    inflight_rdata = rdata;
    inflight_aborted = reg_aborted;
    inflight_ack_time = ack_seen_time;
    inflight_done = 1'b1;
  endtask

  task automatic wait_inflight();
    while (!inflight_done) begin
      @(negedge reg_clk);
    end
  endtask

  // ------------------------------------------------------------------
  // Register table
  // ------------------------------------------------------------------

  function automatic logic [11:0] rw_address(input int index);
    case (index)
      0: return ADDR_BINNING;
      1: return ADDR_EPSILON;
      2: return ADDR_CORE_MIN;
      3: return ADDR_GATE;
      4: return ADDR_NOISE;
      5: return ADDR_TRACK_RULES;
      6: return ADDR_INJECT;
      default: return ADDR_INJECT_WHERE;
    endcase
  endfunction

  function automatic logic [31:0] rw_mask(input int index);
    case (index)
      0: return 32'h0000_0F0F;
      1: return 32'h007F_7F7F;
      2: return 32'h0000_001F;
      3: return 32'h0000_7FFF;
      4: return 32'h0000_FFFF;
      5: return 32'h0000_00FF;
      6: return 32'h833F_3F0F;
      default: return 32'h000F_13FF;
    endcase
  endfunction

  // INJECT only has a defined reset for its armed bit, and INJECT_WHERE none
  function automatic logic [31:0] rw_reset(input int index);
    case (index)
      0: return 32'h0000_0909;
      1: return 32'h0010_1010;
      2: return 32'h0000_0003;
      3: return 32'h0000_0400;
      4: return 32'h0000_1004;
      5: return 32'h0000_0023;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] rw_reset_mask(input int index);
    case (index)
      6: return INJECT_ARMED;
      7: return 32'h0;
      default: return '1;
    endcase
  endfunction

  function automatic string rw_name(input int index);
    case (index)
      0: return "BINNING";
      1: return "EPSILON";
      2: return "CORE_MIN";
      3: return "GATE";
      4: return "NOISE";
      5: return "TRACK_RULES";
      6: return "INJECT";
      default: return "INJECT_WHERE";
    endcase
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= ADDR_TRACK_RULES || (word >= ADDR_DROPPED && word <= ADDR_INJECT_WHERE);
  endfunction

  task automatic serve_reset_values();
    string when;
    int frames;
    when = reset_values_when;
    frames = reset_values_frames;
    reg_expect(ADDR_ID, ID_VALUE, '1, {"ID ", when});
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FF09, {"STATUS ", when});
    reg_expect(ADDR_FRAMES, 32'(frames), '1, {"FRAMES ", when});
    for (int index = 0; index < RW_COUNT; index++) begin
      reg_expect(rw_address(index), rw_reset(index), rw_reset_mask(index),
                 {rw_name(index), " ", when});
    end
    reg_expect(ADDR_DROPPED, 32'h0, '1, {"DROPPED ", when});
    reg_expect(ADDR_QUERY_ONLY, 32'h0, '1, {"QUERY_ONLY ", when});
    reg_expect(ADDR_CLUSTER_DROP, 32'h0, '1, {"CLUSTER_DROP ", when});
    reg_expect(ADDR_ERRORS, 32'h0, '1, {"ERRORS ", when});
  endtask

  bit    reset_values_request;
  string reset_values_when;
  int    reset_values_frames;

  initial begin
    @(posedge clk);
    forever begin
      wait (reset_values_request);
      serve_reset_values();
      reset_values_request = 1'b0;
    end
  end

  task automatic check_reset_values(input string when, input int frames);
    reset_values_when = when;
    reset_values_frames = frames;
    reset_values_request = 1'b1;
    wait (!reset_values_request);
  endtask

  task automatic read_capability();
    logic [31:0] data;
    reg_read(ADDR_CAPABILITY, data);
    gating_lanes = int'(data[1:0]);
    if (data[14:8] != 7'd64 || data[23:16] != 8'd128) begin
      fail($sformatf("CAPABILITY %h: expected 64 tracks and a cluster list of 128", data));
    end
    if (data[7:2] != '0 || data[15] != 1'b0 || data[31:24] != '0) begin
      fail($sformatf("CAPABILITY %h has reserved bits set", data));
    end
    if (gating_lanes < 1 || gating_lanes > 3) begin
      fail($sformatf("CAPABILITY gives %0d gating lanes", gating_lanes));
    end
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic initial_reset();
    wait_clk_cycles(4);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    enable_checks();
    #(2.0 * RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_drive_point();
  endtask

  task automatic wait_init_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (!data[1] && polls < 200);
    if (!data[1]) begin
      fail("STATUS.init done never set");
    end
  endtask

  task automatic random_start();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) begin
      clk_drive_point();
      det_valid = random_word() % 2 == 0;
      det_data = {random_word(), random_word()};
      det_last = random_word() % 2 == 0;
      det_null = random_word() % 2 == 0;
      ready_mode = random_below(3);
      ready_percent = 50;
      if (cycle % 2 == 0) begin
        reg_req = random_word() % 2 == 0;
        reg_we = random_word() % 2 == 0;
        reg_addr = 12'(random_word());
        reg_wdata = random_word();
      end
    end
    det_valid = 1'b0;
    reg_req = 1'b0;
    ready_mode = case_ready_mode;
  endtask

  // Drive one detection-stream reset. The master keeps offering through it.
  task automatic pulse_clk_reset();
    expect_case = 1'b0;
    play_abandon = 1'b1;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    expect_case = 1'b0;
    play_abandon = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Detection stream
  // ------------------------------------------------------------------

  // One process drives the detection stream. A client hands it a transfer at a
  // drive point and gets control back at the drive point after the transfer.
  bit          transfer_request;
  logic [65:0] transfer_word;

  task automatic serve_transfer();
    if (det_gaps && chance(25)) begin
      det_valid = 1'b0;
      repeat (1 + random_below(4)) begin
        clk_drive_point();
      end
    end
    det_valid = 1'b1;
    det_null = transfer_word[65];
    det_last = transfer_word[64];
    det_data = transfer_word[63:0];
    forever begin
      @(negedge clk);
      if (play_abandon) begin
        return;
      end
      if (det_ready && rst_n) begin
        break;
      end
    end
    clk_drive_point();
    det_valid = 1'b0;
    det_null = random_word() % 2 == 0;
    det_last = random_word() % 2 == 0;
    det_data = {random_word(), random_word()};
  endtask

  initial begin
    @(posedge clk);
    forever begin
      wait (transfer_request);
      serve_transfer();
      transfer_request = 1'b0;
    end
  end

  task automatic drive_transfer(input logic [65:0] word);
    transfer_word = word;
    transfer_request = 1'b1;
    wait (!transfer_request);
  endtask

  // An empty frame offered from inside an rst_n pulse, taken once init is done
  task automatic empty_frame_after_reset();
    int trailers_before;
    trailers_before = trailers_taken;
    drive_transfer(EMPTY_TRANSFER);
    while (trailers_taken == trailers_before) begin
      @(negedge clk);
    end
    if (last_trailer != EMPTY_TRAILER) begin
      fail($sformatf("empty frame after rst_n gives trailer %h, expected %h", last_trailer[63:0],
                     EMPTY_TRAILER[63:0]));
    end
  endtask

  task automatic wait_trailers(input int count);
    while (trailers_taken < count && !play_abandon) begin
      @(negedge clk);
    end
  endtask

  task automatic send_own_frame();
    int trailers_before;
    int dropped;
    int query_only;
    own_frame_counts(dropped, query_only);
    own_dropped_total += dropped;
    own_query_only_total += query_only;
    trailers_before = trailers_taken;
    clk_drive_point();
    for (int index = 0; index < own_count; index++) begin
      drive_transfer(own_mem[index]);
    end
    wait_trailers(trailers_before + 1);
  endtask

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  task automatic serve_load();
    string folder;
    int frame;
    int trailers;
    folder = {case_root, "/", case_name, "/"};
    det_mem[0] = '1;
    obj_mem[0] = '1;
    cfg_mem[0] = '1;
    inject_mem[0] = '1;
    midcfg_mem[0] = '1;
    meta_mem[0] = '1;
    cycles_mem[0] = '1;
    $readmemh({folder, "det.hex"}, det_mem);
    $readmemh({folder, "obj.hex"}, obj_mem);
    $readmemh({folder, "cfg.hex"}, cfg_mem);
    $readmemh({folder, "inject.hex"}, inject_mem);
    $readmemh({folder, "midcfg.hex"}, midcfg_mem);
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "cycles.hex"}, cycles_mem);
    if (det_mem[0] >= 66'(DET_DEPTH) || obj_mem[0] >= 65'(OBJ_DEPTH) ||
        cfg_mem[0] >= 44'(TABLE_DEPTH) || inject_mem[0] >= 80'(TABLE_DEPTH) ||
        midcfg_mem[0] >= 76'(TABLE_DEPTH) || meta_mem[0] < 5 || meta_mem[0] > 15) begin
      fail($sformatf("case %s: files missing or too long", case_name));
      finish_run();
    end

    // frame boundaries
    frame = 0;
    det_frame_start[0] = 1;
    for (int index = 1; index <= int'(det_mem[0]); index++) begin
      if (det_mem[index][64] && frame < FRAME_LIMIT - 1) begin
        frame++;
        det_frame_start[frame] = index + 1;
      end
    end
    trailers = 0;
    for (int index = 1; index <= int'(obj_mem[0]); index++) begin
      if (obj_mem[index][64] && trailers < FRAME_LIMIT) begin
        obj_frame_end[trailers] = index;
        trailers++;
      end
    end
    case_frames = frame;
    if (frame != int'(meta_mem[1]) || trailers != frame || frame == 0 ||
        cycles_mem[0] != 20'(frame)) begin
      fail($sformatf("case %s: %0d frames in det.hex, %0d trailers in obj.hex, %0d in cycles.hex, meta gives %0d",
                     case_name, frame, trailers, cycles_mem[0], meta_mem[1]));
      finish_run();
    end

    case_grid_injection = 1'b0;
    for (int index = 1; index <= int'(inject_mem[0]); index++) begin
      if (inject_mem[index][3:0] <= 4'd8) begin
        case_grid_injection = 1'b1;
      end
    end

    for (int number = 0; number < case_frames; number++) begin
      tail_cut[number] = last_transfer_inserts(number) ? 0 : INSERT_TAIL_BELOW;
    end
  endtask

  // The model's insert tail holds when the last transfer is a detection in the grid, full bins
  // included. Any other last transfer ends the tail 3 cycles sooner.
  function automatic bit last_transfer_inserts(input int frame);
    logic [65:0] word;
    logic [31:0] binning;
    int detections;
    int range_shift;
    int azimuth_shift;
    word = det_mem[det_frame_start[frame + 1] - 1];
    if (word[65]) begin
      return 1'b0;
    end
    detections = 0;
    for (int index = det_frame_start[frame]; index < det_frame_start[frame + 1] - 1; index++) begin
      if (!det_mem[index][65]) begin
        detections++;
      end
    end
    if (detections >= MAX_DETECTIONS) begin
      return 1'b0;
    end
    binning = setting_for_frame(ADDR_BINNING, frame, 32'h0909);
    range_shift = binning[3:0] < 4'd7 ? 7 : int'(binning[3:0]);
    azimuth_shift = binning[11:8] < 4'd7 ? 7 : int'(binning[11:8]);
    return (int'(word[15:0]) >> range_shift) <= 47 && (int'(word[47:32]) >> azimuth_shift) <= 47;
  endfunction

  bit load_request;

  initial begin
    @(posedge clk);
    forever begin
      wait (load_request);
      serve_load();
      load_request = 1'b0;
    end
  end

  task automatic load_case(input string name);
    case_name = name;
    load_request = 1'b1;
    wait (!load_request);
  endtask

  task automatic check_case_lanes();
    if (int'(meta_mem[2]) != gating_lanes) begin
      fail($sformatf("case %s was made for %0d gating lanes, CAPABILITY gives %0d", case_name,
                     meta_mem[2], gating_lanes));
    end
  endtask

  task automatic write_case_settings();
    for (int index = 1; index <= int'(cfg_mem[0]); index++) begin
      reg_write(cfg_mem[index][43:32], cfg_mem[index][31:0]);
    end
  endtask

  task automatic midcfg_write(input logic [11:0] address, input logic [31:0] data);
    reg_write(address, data);
    midcfg_pending--;
  endtask

  function automatic int memory_words(input logic [3:0] memory);
    case (memory)
      4'd9, 4'd10: return 512;
      4'd13, 4'd14, 4'd15: return 64;
      default: return 256;
    endcase
  endfunction

  // An injection whose match address lies beyond its memory meets no write. After its frame it
  // must still be armed with an unchanged count, the trailer valid and no correction seen.
  function automatic bit beyond_memory(input logic [31:0] where, input logic [31:0] word);
    return word[31] && where[12] && int'(where[9:0]) >= memory_words(word[3:0]);
  endfunction

  task automatic check_unlanded_injection(input int frame, input int trailers_before,
                                          input int pulses_before);
    string what;
    for (int index = 1; index <= int'(inject_mem[0]); index++) begin
      if (int'(inject_mem[index][79:64]) == frame &&
          beyond_memory(inject_mem[index][63:32], inject_mem[index][31:0])) begin
        wait_trailers(trailers_before + frame + 1);
        if (play_abandon) return;
        what = $sformatf("frame %0d with word %0d of memory %0d chosen", frame,
                         inject_mem[index][41:32], inject_mem[index][3:0]);
        if (!last_trailer[63]) begin
          fail($sformatf("case %s: trailer %h of %s is invalid", case_name, last_trailer[63:0], what));
        end
        if (corrected_pulses != pulses_before) begin
          fail($sformatf("case %s: safety_corrected pulsed in %s", case_name, what));
        end
        reg_expect(ADDR_INJECT, inject_mem[index][31:0], INJECT_FIELDS, {"INJECT after ", what});
        reg_expect(ADDR_INJECT_WHERE, inject_mem[index][63:32], INJECT_WHERE_FIELDS,
                   {"INJECT_WHERE after ", what});
      end
    end
  endtask

  // Plays the first play_count frames of the loaded case and compares the object stream.
  // play_offset is the number of frames the block has taken since rst_n before the case.
  task automatic serve_play();
    int count;
    int frame_offset;
    int trailers_before;
    int transfer;
    int pulses_before;
    count = play_count;
    frame_offset = play_offset;
    trailers_before = trailers_taken;
    expect_first_frame = trailers_before;
    expect_frame_offset = frame_offset;
    expect_position = 1;
    expect_limit = obj_frame_end[count - 1];
    expect_case = 1'b1;
    write_case_settings();
    clk_drive_point();

    pulses_before = corrected_pulses;
    for (int frame = 0; frame < count && !play_abandon; frame++) begin
      if (frame > 0) begin
        check_unlanded_injection(frame - 1, trailers_before, pulses_before);
      end

      // injections wait for the previous trailer
      pulses_before = corrected_pulses;
      for (int index = 1; index <= int'(inject_mem[0]); index++) begin
        if (int'(inject_mem[index][79:64]) == frame) begin
          wait_trailers(trailers_before + frame);
          if (play_abandon) break;
          reg_write(ADDR_INJECT_WHERE, inject_mem[index][63:32]);
          reg_write(ADDR_INJECT, inject_mem[index][31:0]);
          clk_drive_point();
        end
      end

      transfer = 0;
      for (int index = det_frame_start[frame]; index < det_frame_start[frame + 1]; index++) begin
        if (play_abandon) break;
        drive_transfer(det_mem[index]);
        for (int entry = 1; entry <= int'(midcfg_mem[0]); entry++) begin
          if (int'(midcfg_mem[entry][75:60]) == frame && int'(midcfg_mem[entry][59:44]) == transfer) begin
            automatic logic [11:0] address = midcfg_mem[entry][43:32];
            automatic logic [31:0] data = midcfg_mem[entry][31:0];
            midcfg_pending++;
            fork
              midcfg_write(address, data);
            join_none
          end
        end
        transfer++;
      end
    end

    if (!play_abandon) begin
      check_unlanded_injection(count - 1, trailers_before, pulses_before);
    end
    wait_trailers(trailers_before + count);
    while (midcfg_pending > 0 && !play_abandon) begin
      @(negedge clk);
    end
    if (!play_abandon && expect_position != expect_limit + 1) begin
      fail($sformatf("case %s: %0d object words taken, %0d expected", case_name,
                     expect_position - 1, expect_limit));
    end
    expect_case = 1'b0;
    play_running = 1'b0;
  endtask

  bit play_request;
  int play_count;
  int play_offset;

  initial begin
    @(posedge clk);
    forever begin
      wait (play_request);
      serve_play();
      play_request = 1'b0;
    end
  end

  task automatic play_case(input int count, input int frame_offset);
    play_count = count;
    play_offset = frame_offset;
    play_running = 1'b1;
    play_request = 1'b1;
    wait (!play_request);
  endtask

  // Register value in effect for frame `frame` when the case starts from reset values
  function automatic logic [31:0] setting_for_frame(input logic [11:0] address, input int frame,
                                                    input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int index = 1; index <= int'(cfg_mem[0]); index++) begin
      if (cfg_mem[index][43:34] == address[11:2]) begin
        value = cfg_mem[index][31:0];
      end
    end
    for (int earlier = 0; earlier < frame; earlier++) begin
      for (int index = 1; index <= int'(midcfg_mem[0]); index++) begin
        if (int'(midcfg_mem[index][75:60]) == earlier && midcfg_mem[index][43:34] == address[11:2]) begin
          value = midcfg_mem[index][31:0];
        end
      end
    end
    return value;
  endfunction

  // Detections not inserted into the grid, for transfers first to last-1 under a BINNING value
  function automatic int count_query_only(input logic [65:0] words[], input int first,
                                          input int last, input logic [31:0] binning);
    int occupancy[48 * 48];
    int range_shift;
    int azimuth_shift;
    int range_bin;
    int azimuth_bin;
    int detections;
    int total;
    range_shift = binning[3:0] < 4'd7 ? 7 : int'(binning[3:0]);
    azimuth_shift = binning[11:8] < 4'd7 ? 7 : int'(binning[11:8]);
    foreach (occupancy[bin]) occupancy[bin] = 0;
    detections = 0;
    total = 0;
    for (int index = first; index < last; index++) begin
      if (!words[index][65]) begin
        if (detections < MAX_DETECTIONS) begin
          range_bin = int'(words[index][15:0]) >> range_shift;
          azimuth_bin = int'(words[index][47:32]) >> azimuth_shift;
          if (range_bin > 47 || azimuth_bin > 47) begin
            total++;
          end else if (occupancy[range_bin * 48 + azimuth_bin] >= 2) begin
            total++;
          end else begin
            occupancy[range_bin * 48 + azimuth_bin]++;
          end
        end
        detections++;
      end
    end
    return total;
  endfunction

  function automatic int count_dropped(input logic [65:0] words[], input int first, input int last);
    int detections;
    int total;
    detections = 0;
    total = 0;
    for (int index = first; index < last; index++) begin
      if (words[index][65]) begin
        if (!words[index][64]) total++;
      end else begin
        if (detections >= MAX_DETECTIONS) total++;
        detections++;
      end
    end
    return total;
  endfunction

  function automatic int saturate16(input int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // Counters and flags after a whole case played straight after rst_n
  task automatic serve_case_end();
    logic [65:0] words[];
    int dropped;
    int query_only;
    int cluster_drop;
    bit all_valid;
    logic [31:0] expected_error;
    words = new[DET_DEPTH];
    foreach (words[index]) words[index] = det_mem[index];
    dropped = 0;
    query_only = 0;
    cluster_drop = 0;
    all_valid = 1'b1;
    for (int frame = 0; frame < case_frames; frame++) begin
      dropped += count_dropped(words, det_frame_start[frame], det_frame_start[frame + 1]);
      query_only += count_query_only(words, det_frame_start[frame], det_frame_start[frame + 1],
                                     setting_for_frame(ADDR_BINNING, frame, 32'h0909));
      if (!obj_mem[obj_frame_end[frame]][63]) begin
        all_valid = 1'b0;
      end else if (obj_mem[obj_frame_end[frame]][8:0] > 9'd128) begin
        cluster_drop += int'(obj_mem[obj_frame_end[frame]][8:0]) - 128;
      end
    end
    expected_error = meta_mem[5] & 32'h1;

    wait_clk_cycles(20);
    if (corrected_pulses != int'(meta_mem[4])) begin
      fail($sformatf("case %s: %0d safety_corrected pulses, expected %0d", case_name,
                     corrected_pulses, meta_mem[4]));
    end
    if (safety_error != expected_error[0]) begin
      fail($sformatf("case %s: safety_error is %0d at the end, expected %0d", case_name,
                     safety_error, expected_error));
    end
    reg_expect(ADDR_STATUS, expected_error | 32'h2, '1, "STATUS after the case");
    reg_expect(ADDR_FRAMES, 32'(case_frames + case_end_offset), '1, "FRAMES after the case");
    reg_expect(ADDR_DROPPED, 32'(saturate16(dropped)), '1, "DROPPED after the case");
    if (!case_grid_injection) begin
      reg_expect(ADDR_QUERY_ONLY, 32'(saturate16(query_only)), '1, "QUERY_ONLY after the case");
    end
    if (all_valid) begin
      reg_expect(ADDR_CLUSTER_DROP, 32'(saturate16(cluster_drop)), '1,
                 "CLUSTER_DROP after the case");
    end
    if (meta_mem[5] == 0) begin
      reg_expect(ADDR_ERRORS, 32'(meta_mem[4] > 255 ? 255 : meta_mem[4]), '1,
                 "ERRORS after the case");
    end else begin
      reg_expect(ADDR_ERRORS, 32'(meta_mem[4] > 255 ? 255 : meta_mem[4]), 32'hFF,
                 "ERRORS.corrected after the case");
    end
  endtask

  bit case_end_request;
  int case_end_offset;

  initial begin
    @(posedge clk);
    forever begin
      wait (case_end_request);
      serve_case_end();
      case_end_request = 1'b0;
    end
  end

  task automatic check_case_end(input int frame_offset);
    case_end_offset = frame_offset;
    case_end_request = 1'b1;
    wait (!case_end_request);
  endtask

  // meta.hex entry 6 names a frame in which every live track contends, at a miss limit of 1, so
  // that the assign phase is cut. The frame before it holds only confirmed tracks, and the frame
  // after it gives each track that was cut its own cluster.
  task automatic check_cut_frame(input bit required);
    int cut;
    logic [63:0] started;
    logic [63:0] missing;
    cut = meta_mem[0] >= 6 ? int'(meta_mem[6]) : 0;
    if (cut == 0) begin
      if (required) fail($sformatf("case %s names no cut frame", case_name));
      return;
    end
    if (cut + 1 >= case_frames) begin
      fail($sformatf("case %s: cut frame %0d beyond the case", case_name, cut));
      return;
    end
    for (int frame = cut - 1; frame <= cut + 1; frame++) begin
      if (!frame_trailer[frame][63]) begin
        fail($sformatf("case %s: frame %0d around the cut frame is invalid", case_name, frame));
      end
    end
    if (frame_live[cut - 1] == '0 || frame_confirmed[cut - 1] != frame_live[cut - 1]) begin
      fail($sformatf("case %s: frame %0d before the cut frame has tracks %h, confirmed %h",
                     case_name, cut - 1, frame_live[cut - 1], frame_confirmed[cut - 1]));
    end

    // no deletion for a miss and no birth in the cut frame
    missing = frame_live[cut - 1] & ~frame_live[cut];
    started = (frame_live[cut] & ~frame_live[cut - 1]) |
              (frame_live[cut] & ~frame_confirmed[cut] & ~frame_coasting[cut]);
    if (missing != '0) begin
      fail($sformatf("case %s: tracks %h deleted in cut frame %0d", case_name, missing, cut));
    end
    if (started != '0) begin
      fail($sformatf("case %s: tracks %h started in cut frame %0d", case_name, started, cut));
    end
    if (int'(frame_trailer[cut][55:48]) != $countones(frame_live[cut - 1])) begin
      fail($sformatf("case %s: cut frame %0d trailer counts %0d objects, frame %0d had %0d",
                     case_name, cut, frame_trailer[cut][55:48], cut - 1,
                     $countones(frame_live[cut - 1])));
    end
    if (frame_coasting[cut] == '0) begin
      fail($sformatf("case %s: no track coasts in frame %0d, so its assign phase was not cut",
                     case_name, cut));
    end

    // the cut tracks are updated in the next frame
    if ((frame_coasting[cut] & ~frame_confirmed[cut + 1]) != '0) begin
      fail($sformatf("case %s: cut tracks %h not updated in frame %0d", case_name,
                     frame_coasting[cut] & ~frame_confirmed[cut + 1], cut + 1));
    end
    $display("cut frame %0d: %0d tracks before, %0d objects, %0d coasting; %0d of them updated in frame %0d",
             cut, $countones(frame_live[cut - 1]), frame_trailer[cut][55:48],
             $countones(frame_coasting[cut]), $countones(frame_coasting[cut] & frame_confirmed[cut + 1]),
             cut + 1);
  endtask

  task automatic run_case_test(input string name, input bit gaps, input bit allow_random_ready);
    initial_reset();
    load_case(name);
    read_capability();
    check_case_lanes();
    error_allowed = meta_mem[5] != 0;
    det_gaps = gaps;
    if (allow_random_ready && meta_mem[3] != 0) begin
      ready_mode = 1;
      ready_percent = 40 + random_below(50);
    end
    cycle_check = ready_mode == 0;
    cycle_exact = 1'b0;
    cycle_below = INSERT_TAIL_BELOW;
    cycle_above = INSERT_TAIL_ABOVE;
    play_case(case_frames, 0);
    cycle_check = 1'b0;
    ready_mode = 0;
    check_cut_frame(name == "review");
    check_case_end(0);
  endtask

  // ------------------------------------------------------------------
  // Synthetic frames
  // ------------------------------------------------------------------

  function automatic logic [65:0] detection(input int range, input int doppler, input int azimuth,
                                             input int magnitude, input bit last);
    return {1'b0, last, 16'(magnitude), 16'(azimuth), 16'(doppler), 16'(range)};
  endfunction

  // A few tight groups of detections in the middle of the grid
  task automatic build_small_frame(input int count);
    own_count = count;
    for (int index = 0; index < count; index++) begin
      own_mem[index] = detection(6000 + (index % 4) * 40 + (index / 4) * 3000,
                                 (index % 3) * 256,
                                 10000 + (index % 4) * 50 + (index / 4) * 2500,
                                 900 + index, index == count - 1);
    end
  endtask

  // More than 512 detections, some outside the grid, a crowded bin and a stray null transfer
  task automatic build_overflow_frame();
    int index;
    index = 0;
    for (int detection_number = 0; detection_number < 530; detection_number++) begin
      if (detection_number == 100) begin
        own_mem[index] = {1'b1, 1'b0, 64'h0};
        index++;
      end
      if (detection_number % 17 == 0) begin
        own_mem[index] = detection(40000 + detection_number, 0, 20000, 300, 1'b0);
      end else if (detection_number < 6) begin
        own_mem[index] = detection(10000 + detection_number, 0, 10000 + detection_number, 300,
                                   1'b0);
      end else begin
        own_mem[index] = detection(512 * (detection_number % 40) + 100,
                                   ((detection_number % 5) - 2) * 512,
                                   512 * ((detection_number / 40) * 3 % 48) + 200,
                                   400 + detection_number, 1'b0);
      end
      index++;
    end
    own_mem[index - 1][64] = 1'b1;
    own_count = index;
  endtask

  task automatic own_frame_counts(output int dropped, output int query_only);
    logic [65:0] words[];
    words = new[own_count];
    foreach (words[index]) words[index] = own_mem[index];
    dropped = count_dropped(words, 0, own_count);
    query_only = count_query_only(words, 0, own_count, 32'h0909);
  endtask

  // A parity error in the detection list: the frame is invalid and safety_error rises
  task automatic send_frame_with_parity_error();
    build_small_frame(24);
    reg_write(ADDR_INJECT_WHERE, 32'h0);
    reg_write(ADDR_INJECT, INJECT_ARMED | (32'h1 << 24) | (32'd5 << 8) | MEMORY_DETECTION_LIST);
    error_allowed = 1'b1;
    send_own_frame();
    if (last_trailer[63]) begin
      fail("frame with a detection-list parity error has a valid trailer");
    end
    if (!safety_error) begin
      fail("safety_error low after a detection-list parity error");
    end
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_workload();
    int model_worst;
    initial_reset();
    read_capability();
    $display("FIGURE gating_lanes %0d", gating_lanes);
    load_case("workload");
    check_case_lanes();
    error_allowed = meta_mem[5] != 0;
    worst_frame_cycles = 0;
    cycle_check = 1'b1;
    cycle_exact = 1'b1;
    cycle_below = INSERT_TAIL_BELOW;
    cycle_above = INSERT_TAIL_ABOVE;
    play_case(case_frames, 0);
    cycle_check = 1'b0;
    cycle_exact = 1'b0;
    for (int frame = 0; frame < case_frames; frame++) begin
      $display("frame %0d: %0d detections, %0d cycles, model %0d", frame,
               obj_mem[obj_frame_end[frame]][21:12], frame_cycles[frame], cycles_mem[frame + 1]);
    end
    $display("FIGURE frame_cycles %0d", worst_frame_cycles);
    model_worst = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      if (int'(cycles_mem[frame + 1]) - tail_cut[frame] > model_worst) begin
        model_worst = int'(cycles_mem[frame + 1]) - tail_cut[frame];
      end
    end
    $display("model frame_cycles %0d", model_worst);
    if (worst_frame_cycles != longint'(model_worst)) begin
      fail($sformatf("frame_cycles %0d, the model gives %0d", worst_frame_cycles, model_worst));
    end
    check_case_end(0);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] patterns[RW_COUNT];
    logic [11:0] address;
    int dropped;
    int query_only;
    int trailers_before;

    initial_reset();
    reg_hold_max = 3;
    wait_init_done();
    clk_drive_point();
    if (!det_ready) begin
      fail("det_ready low while STATUS.init done reads 1");
    end

    // identity and reset values
    read_capability();
    check_reset_values("after reset", 0);
    reg_expect(ADDR_STATUS, 32'h2, '1, "STATUS when idle");
    for (int offset = 1; offset < 4; offset++) begin
      reg_expect(ADDR_ID + 12'(offset), ID_VALUE, '1, "ID at a byte offset");
      reg_expect(ADDR_GATE + 12'(offset), 32'h0400, '1, "GATE at a byte offset");
    end

    // unmapped addresses read zero
    for (int word = 0; word < 64; word++) begin
      address = 12'(word * 4);
      if (!is_mapped(address)) begin
        reg_expect(address, 32'h0, '1, "unmapped address");
      end
    end
    for (int bit_number = 7; bit_number < 12; bit_number++) begin
      for (int index = 0; index < RW_COUNT; index++) begin
        reg_expect(rw_address(index) | (12'h1 << bit_number), 32'h0, '1, "alias of a register");
      end
      reg_expect(ADDR_ID | (12'h1 << bit_number), 32'h0, '1, "alias of ID");
    end
    for (int count = 0; count < 24; count++) begin
      address = 12'h100 | 12'(random_word());
      reg_expect(address, 32'h0, '1, "unmapped address");
    end

    // unmapped and read-only writes are ignored
    for (int word = 0; word < 64; word++) begin
      address = 12'(word * 4);
      if (!is_mapped(address)) begin
        reg_write(address, '1);
      end
    end
    for (int bit_number = 6; bit_number < 12; bit_number++) begin
      for (int index = 0; index < RW_COUNT; index++) begin
        if (!is_mapped(rw_address(index) ^ (12'h1 << bit_number))) begin
          reg_write(rw_address(index) ^ (12'h1 << bit_number), '1);
        end
      end
    end
    reg_write(ADDR_ID, '1);
    reg_write(ADDR_CAPABILITY, '1);
    reg_write(ADDR_FRAMES, '1);
    reg_write(ADDR_DROPPED, '1);
    reg_write(ADDR_QUERY_ONLY, '1);
    reg_write(ADDR_CLUSTER_DROP, '1);
    reg_write(ADDR_ERRORS, '1);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFE);
    check_reset_values("after writes to unmapped and read-only addresses", 0);
    read_capability();

    // read and write of every RW register
    for (int index = 0; index < RW_COUNT; index++) begin
      for (int round = 0; round < 6; round++) begin
        case (round)
          0: pattern = '1;
          1: pattern = '0;
          2: pattern = 32'h5555_5555;
          3: pattern = 32'hAAAA_AAAA;
          default: pattern = random_word();
        endcase
        reg_write(rw_address(index) | 12'(random_below(4)), pattern);
        reg_expect(rw_address(index), pattern & rw_mask(index), '1, rw_name(index));
      end
    end
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < RW_COUNT; index++) begin
        patterns[index] = random_word() & rw_mask(index) & ~INJECT_ARMED;
        reg_write(rw_address(index), patterns[index]);
      end
      for (int index = 0; index < RW_COUNT; index++) begin
        reg_expect(rw_address(index), patterns[index], '1, {rw_name(index), " among the others"});
      end
    end
    for (int index = 0; index < RW_COUNT; index++) begin
      reg_write(rw_address(index), rw_reset(index));
    end

    // parity error, STATUS.error and its clear
    send_frame_with_parity_error();
    reg_expect(ADDR_INJECT, 32'h0, INJECT_ARMED, "INJECT.armed after the injection was applied");
    reg_expect(ADDR_STATUS, 32'h3, '1, "STATUS after a parity error");
    reg_read(ADDR_ERRORS, data);
    if (data[23:16] == 0 || data[15:0] != 0 || data[31:24] != 0) begin
      fail($sformatf("ERRORS %h after one parity error", data));
    end
    reg_write(ADDR_STATUS, 32'h0000_00F6);
    reg_expect(ADDR_STATUS, 32'h3, '1, "STATUS after writing 0 to error");
    if (!safety_error) begin
      fail("safety_error fell after writing 0 to STATUS.error");
    end
    reg_write(ADDR_STATUS, 32'h1);
    if (safety_error) begin
      fail("safety_error still high after the clear was acknowledged");
    end
    error_allowed = 1'b0;
    reg_expect(ADDR_STATUS, 32'h2, '1, "STATUS after clearing error");
    reg_expect(ADDR_FRAMES, 32'h1, '1, "FRAMES after one frame");

    // a clean frame follows
    build_small_frame(24);
    send_own_frame();
    if (!last_trailer[63]) begin
      fail("frame after a cleared error has an invalid trailer");
    end

    // counters, and busy while a frame is processed
    build_overflow_frame();
    own_frame_counts(dropped, query_only);
    own_dropped_total += dropped;
    own_query_only_total += query_only;
    trailers_before = trailers_taken;
    clk_drive_point();
    for (int index = 0; index < own_count; index++) begin
      drive_transfer(own_mem[index]);
    end
    wait_clk_cycles(100);
    if (trailers_taken == trailers_before) begin
      reg_read(ADDR_STATUS, data);
      if ((data & 32'hFFFF_FF0F) != 32'h6 || data[7:4] == 4'd0 || data[7:4] > 4'd9) begin
        fail($sformatf("STATUS %h while a frame is processed: expected busy and a phase of 1 to 9",
                       data));
      end
    end else begin
      fail("overflow frame finished within 100 cycles of its last detection");
    end
    wait_trailers(trailers_before + 1);
    reg_expect(ADDR_FRAMES, 32'h3, '1, "FRAMES after three frames");
    reg_expect(ADDR_DROPPED, 32'(own_dropped_total), '1, "DROPPED after the overflow frame");
    reg_expect(ADDR_QUERY_ONLY, 32'(own_query_only_total), '1,
               "QUERY_ONLY after the overflow frame");
    reg_expect(ADDR_STATUS, 32'h2, '1, "STATUS when idle again");
    if (!last_trailer[63] || last_trailer[21:12] != 10'd512) begin
      fail($sformatf("overflow frame trailer %h: expected valid with 512 detections",
                     last_trailer[63:0]));
    end
  endtask

  function automatic void enable_checks();
    req_previous = reg_req;
    ack_previous = 1'b0;
    acked_this_request = 1'b0;
    reset_in_request = 1'b0;
    obj_stalled = 1'b0;
    error_was_high = 1'b0;
    since_release = 0;
    last_progress = cycle;
    checks_on = 1'b1;
  endfunction

  // rst_n (kind 1) or both resets (kind 3) at the minimum length. A detection is
  // offered from inside the pulse and, if asked, STATUS is read in the first
  // register cycle after it.
  task automatic serve_probe();
    fork
      if (probe_kind == 1) begin
        pulse_clk_reset();
      end else begin
        pulse_both_resets();
      end
      begin
        @(negedge clk);
        while (play_running) begin
          @(negedge clk);
        end
        play_abandon = 1'b0;
        ready_mode = case_ready_mode;
        clk_drive_point();
        empty_frame_after_reset();
      end
      if (probe_read_status) begin
        // Start waiting for the release only after the assertion. Verilator 5.046
        // updates the shared edge detector of rst_n when a process starts to wait on
        // it, so a wait begun in the time step of the fall hides that edge from every
        // flip-flop, which then clears on its next clock edge instead.
        #(RESET_SETTLE);
        @(posedge rst_n);
        reg_expect(ADDR_STATUS, 32'hF0, 32'hFFFF_FFFB, "STATUS in the first cycle after the reset");
      end
    join
  endtask

  bit probe_request;
  int probe_kind;
  bit probe_read_status;

  // A read of ID is acknowledged and held. rst_n then pulses inside one reg_clk period, over
  // a falling edge so the monitor sees the reset. reg_ack must fall at once, stay low at the
  // first two rising edges after the release, and rise again for the held request.
  task automatic short_reset_under_ack();
    int waited;
    while (reg_lock) begin
      wait (!reg_lock);
    end
    reg_lock = 1'b1;
    reg_drive_point();
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    -> request_raised;
    waited = 0;
    while (!reg_ack && waited <= ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack) begin
      fail("no reg_ack for the read before the short rst_n");
    end

    @(posedge reg_clk);
    #(SHORT_RESET_START);
    expect_case = 1'b0;
    rst_n = 1'b0;
    #(RESET_SETTLE);
    if (reg_ack) begin
      fail("reg_ack still high after rst_n was asserted");
    end
    #(SHORT_RESET_LENGTH - RESET_SETTLE);
    rst_n = 1'b1;
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      @(negedge reg_clk);
      if (reg_ack) begin
        fail($sformatf("reg_ack high at reg_clk edge %0d after a short rst_n", edge_number));
      end
    end

    waited = 0;
    while (!reg_ack && waited <= ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack) begin
      fail("read held over a short rst_n is not served again");
    end else if (reg_rdata != ID_VALUE) begin
      fail($sformatf("read held over a short rst_n returns %h", reg_rdata));
    end
    reg_drive_point();
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge reg_clk);
    end
    reg_lock = 1'b0;
  endtask

  initial begin
    @(posedge clk);
    forever begin
      wait (probe_request);
      serve_probe();
      probe_request = 1'b0;
    end
  end

  task automatic clk_reset_with_probe(input int kind, input bit read_status);
    probe_kind = kind;
    probe_read_status = read_status;
    probe_request = 1'b1;
    wait (!probe_request);
  endtask

  // Sweep the start of a reset over one register write: kind 1 rst_n, 2 reg_rst_n, 3 both
  task automatic serve_sweep();
    int kind;
    real duration;
    real offset;
    real reset_start;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] address;
    int points;

    kind = sweep_kind;
    address = kind == 2 ? ADDR_NOISE : ADDR_GATE;
    old_value = kind == 2 ? 32'h5AA5 : 32'h0400;
    reg_write(address, old_value);
    duration = $realtime;
    reg_write(address, old_value);
    duration = $realtime - duration;

    points = 0;
    offset = 0.0;
    while (offset < duration + 40.0) begin
      new_value = kind == 2 ? ~old_value & 32'hFFFF : 32'h2AAA;
      reset_start = 0.0;
      fork
        inflight_access(1'b1, address, new_value);
        begin
          @(request_raised);
          #(offset);
          reset_start = $realtime;
          case (kind)
            1: pulse_clk_reset();
            2: pulse_reg_reset();
            default: pulse_both_resets();
          endcase
        end
      join
      play_abandon = 1'b0;

      // first access after the reset
      reg_read(address, data);
      data = data & 32'hFFFF;
      case (kind)
        1: begin
          if (inflight_ack_time < reset_start && data != 32'h0400) begin
            fail($sformatf("GATE %h after a write acknowledged before rst_n, expected 0400", data));
          end
          if (inflight_ack_time > reset_start && data != new_value) begin
            fail($sformatf("GATE %h after a write pending over rst_n (%0.1f ns after the request), expected %h",
                           data, offset, new_value));
          end
        end
        2: begin
          if (!inflight_aborted && data != new_value) begin
            fail($sformatf("NOISE %h after an acknowledged write of %h", data, new_value));
          end
          if (data != old_value && data != new_value) begin
            fail($sformatf("NOISE %h after reg_rst_n %0.1f ns into a write of %h over %h", data,
                           offset, new_value, old_value));
          end
          old_value = data;
        end
        default: begin
          if (data != 32'h0400) begin
            fail($sformatf("GATE %h after both resets %0.1f ns into a write, expected 0400", data,
                           offset));
          end
        end
      endcase

      // the port still works
      reg_write(ADDR_INJECT_WHERE, 32'(points) & 32'h3FF);
      reg_expect(ADDR_INJECT_WHERE, 32'(points) & 32'h3FF, 32'h000F_13FF, "INJECT_WHERE after a reset");
      offset += 4.1;
      points++;
    end
    $display("reset sweep: %0d points over an access of %0.1f ns", points, duration);
    reg_write(ADDR_NOISE, 32'h1004);
    reg_write(ADDR_GATE, 32'h0400);
  endtask

  bit sweep_request;
  int sweep_kind;

  initial begin
    @(posedge clk);
    forever begin
      wait (sweep_request);
      serve_sweep();
      sweep_request = 1'b0;
    end
  end

  task automatic sweep_resets(input int kind);
    sweep_kind = kind;
    sweep_request = 1'b1;
    wait (!sweep_request);
  endtask

  // Reset in traffic: stage 0 ingest of frame 1, 1 processing of frame 0, 2 output of frame 1.
  // An access is in flight when the reset starts.
  task automatic serve_traffic_reset();
    int kind;
    int stage;
    int trailers_start;
    kind = traffic_kind;
    stage = traffic_stage;
    trailers_start = trailers_taken;
    fork
      play_case(case_frames, expected_frame_number);
      begin
        case (stage)
          0: begin
            while (play_running && !(trailers_taken == trailers_start + 1 && dets_in_frame >= 8)) begin
              @(negedge clk);
            end
          end
          1: begin
            while (play_running && !(frame_closed && cycle - last_accept_cycle >= 300)) begin
              @(negedge clk);
            end
          end
          default: begin
            while (play_running && !(trailers_taken == trailers_start + 1 && frame_closed &&
                                     obj_valid)) begin
              @(negedge clk);
            end
            ready_mode = 2;
          end
        endcase
        if (!play_running) begin
          fail($sformatf("case %s never reached the point chosen for the reset", case_name));
        end else begin
          while (midcfg_pending > 0) begin
            @(negedge clk);
          end
          if (traffic_arm_injection) begin
            reg_write(ADDR_INJECT, INJECT_ARMED | MEMORY_EXTENTS);
          end
          fork
            inflight_access(traffic_write, traffic_address, traffic_data);
          join_none
          @(request_raised);
          @(negedge reg_clk);
          if (kind == 2) begin
            pulse_reg_reset();
          end else begin
            clk_reset_with_probe(kind, 1'b0);
          end
          ready_mode = case_ready_mode;
        end
      end
    join
    wait_inflight();
  endtask

  bit          traffic_request;
  int          traffic_kind;
  int          traffic_stage;
  bit          traffic_write;
  logic [11:0] traffic_address;
  logic [31:0] traffic_data;
  bit          traffic_arm_injection;

  initial begin
    @(posedge clk);
    forever begin
      wait (traffic_request);
      serve_traffic_reset();
      traffic_request = 1'b0;
    end
  end

  task automatic traffic_reset(input int kind, input int stage, input bit write,
                               input logic [11:0] address, input logic [31:0] data,
                               input bit arm_injection);
    traffic_kind = kind;
    traffic_stage = stage;
    traffic_write = write;
    traffic_address = address;
    traffic_data = data;
    traffic_arm_injection = arm_injection;
    traffic_request = 1'b1;
    wait (!traffic_request);
  endtask

  task automatic test_reset_clk();
    load_case(case_name);
    random_start();
    case_ready_mode = meta_mem[3] != 0 ? 1 : 0;
    ready_mode = case_ready_mode;
    ready_percent = 70;

    // register port alone from a random state, then rst_n alone with first-cycle accesses
    pulse_reg_reset();
    #(50.0);
    enable_checks();
    error_allowed = meta_mem[5] != 0;
    clk_reset_with_probe(1, 1'b1);
    read_capability();
    check_case_lanes();

    // rst_n in ingest with a write pending: served after the release
    traffic_reset(1, 0, 1'b1, ADDR_INJECT_WHERE, 32'h0005_1155, 1'b0);
    if (inflight_aborted) begin
      fail("write pending over rst_n was ended");
    end
    reg_expect(ADDR_INJECT_WHERE, 32'h0005_1155, 32'h000F_13FF, "write pending over rst_n");
    check_reset_values("after rst_n in ingest", 1);

    // rst_n in processing with a FRAMES read pending
    traffic_reset(1, 1, 1'b0, ADDR_FRAMES, 32'h0, 1'b0);
    if (inflight_rdata != 32'h0) begin
      fail($sformatf("FRAMES read pending over rst_n returns %h, expected 0", inflight_rdata));
    end
    check_reset_values("after rst_n in processing", 1);

    // rst_n while objects leave, with safety_error high and INJECT armed
    error_allowed = 1'b1;
    send_frame_with_parity_error();
    traffic_reset(1, 2, 1'b0, ADDR_STATUS, 32'h0, 1'b1);
    if ((inflight_rdata & 32'hFFFF_FFFB) != 32'hF0) begin
      fail($sformatf("STATUS read pending over rst_n returns %h, expected phase 15 and no flags",
                     inflight_rdata));
    end
    check_reset_values("after rst_n in output", 1);
    error_allowed = meta_mem[5] != 0;

    // rst_n over every cycle of a register transfer
    sweep_resets(1);

    // a short rst_n under a held acknowledge, released by the reg_clk copy two edges later
    short_reset_under_ack();

    // the whole case after a last rst_n
    clk_reset_with_probe(1, 1'b0);
    corrected_pulses = 0;
    play_case(case_frames, 1);
    check_case_end(1);
  endtask

  task automatic test_reset_reg();
    logic [31:0] saved[RW_COUNT];
    logic [31:0] counters[6];
    logic [11:0] counter_address[6];
    int trailers_start;
    load_case(case_name);
    random_start();
    case_ready_mode = meta_mem[3] != 0 ? 1 : 0;
    ready_mode = case_ready_mode;
    ready_percent = 70;

    // rst_n first and reg_rst_n last and alone, with first-cycle accesses
    error_allowed = meta_mem[5] != 0;
    fork
      begin
        rst_n = 1'b0;
        #(40.0);
        reg_rst_n = 1'b0;
        enable_checks();
        #(RESET_LENGTH - 40.0);
        rst_n = 1'b1;
        #(40.0);
        reg_rst_n = 1'b1;
      end
      begin
        clk_drive_point();
        empty_frame_after_reset();
      end
      begin
        @(posedge reg_rst_n);
        reg_expect(ADDR_ID, ID_VALUE, '1, "ID in the first cycle after reg_rst_n");
      end
    join
    read_capability();
    check_case_lanes();

    // reg_rst_n alone during ingest, processing and output, with accesses in flight
    corrected_pulses = 0;
    trailers_start = trailers_taken;
    fork
      play_case(case_frames, 1);
      begin
        for (int stage = 0; stage < 3; stage++) begin
          while (play_running && !(
                 (stage == 0 && dets_in_frame >= 6) ||
                 (stage == 1 && frame_closed && cycle - last_accept_cycle >= 200) ||
                 (stage == 2 && frame_closed && obj_valid))) begin
            @(negedge clk);
          end
          if (!play_running) begin
            fail($sformatf("case %s ended before reg_rst_n number %0d", case_name, stage));
            break;
          end
          while (midcfg_pending > 0) begin
            @(negedge clk);
          end
          fork
            if (stage == 1) begin
              inflight_access(1'b1, ADDR_INJECT_WHERE, 32'h0003_0077);
            end else begin
              inflight_access(1'b0, stage == 0 ? ADDR_FRAMES : ADDR_ID, 32'h0);
            end
          join_none
          @(request_raised);
          @(negedge reg_clk);
          pulse_reg_reset();
          wait_inflight();
          if (!inflight_aborted) begin
            fail("access during reg_rst_n was not ended by it");
          end
          reg_expect(ADDR_ID, ID_VALUE, '1, "ID in the first cycle after reg_rst_n");
          while (play_running && trailers_taken == trailers_start + stage) begin
            @(negedge clk);
          end
        end
      end
    join
    check_case_end(1);

    // settings, counters and flags survive reg_rst_n
    error_allowed = 1'b1;
    send_frame_with_parity_error();
    for (int index = 0; index < RW_COUNT; index++) begin
      saved[index] = random_word() & rw_mask(index) & ~INJECT_ARMED;
    end
    saved[6] = INJECT_ARMED | MEMORY_DETECTION_LIST;
    saved[7] = saved[7] & ~32'h000F_1000;
    for (int index = 0; index < RW_COUNT; index++) begin
      reg_write(rw_address(index), saved[index]);
    end
    counter_address[0] = ADDR_FRAMES;
    counter_address[1] = ADDR_DROPPED;
    counter_address[2] = ADDR_QUERY_ONLY;
    counter_address[3] = ADDR_CLUSTER_DROP;
    counter_address[4] = ADDR_ERRORS;
    counter_address[5] = ADDR_STATUS;
    foreach (counters[index]) begin
      reg_read(counter_address[index], counters[index]);
    end
    clk_drive_point();
    pulse_reg_reset();
    if (!safety_error) begin
      fail("safety_error low after reg_rst_n");
    end
    for (int index = 0; index < RW_COUNT; index++) begin
      reg_expect(rw_address(index), saved[index], '1, {rw_name(index), " after reg_rst_n"});
    end
    foreach (counters[index]) begin
      reg_expect(counter_address[index], counters[index], '1, "counter after reg_rst_n");
    end

    // an armed injection with no bits chosen clears in the next frame and changes nothing
    for (int index = 0; index < 6; index++) begin
      reg_write(rw_address(index), rw_reset(index));
    end
    reg_write(ADDR_STATUS, 32'h1);
    error_allowed = 1'b0;
    build_small_frame(20);
    send_own_frame();
    if (!last_trailer[63]) begin
      fail("armed injection with no bits chosen made the frame invalid");
    end
    reg_expect(ADDR_INJECT, 32'h0, INJECT_ARMED, "INJECT.armed after the next frame");

    // reg_rst_n over every cycle of a register transfer
    sweep_resets(2);

    // the whole case after rst_n
    error_allowed = meta_mem[5] != 0;
    clk_reset_with_probe(1, 1'b0);
    corrected_pulses = 0;
    play_case(case_frames, 1);
    check_case_end(1);
  endtask

  task automatic test_reset_both();
    load_case(case_name);
    random_start();
    case_ready_mode = meta_mem[3] != 0 ? 1 : 0;
    ready_mode = case_ready_mode;
    ready_percent = 70;

    // both together at the minimum length, with first-cycle accesses
    enable_checks();
    error_allowed = meta_mem[5] != 0;
    clk_reset_with_probe(3, 1'b1);
    read_capability();
    check_case_lanes();

    // both in ingest with a write in flight: ended, and the register at its reset value
    traffic_reset(3, 0, 1'b1, ADDR_GATE, 32'h2AAA, 1'b0);
    if (!inflight_aborted) begin
      fail("write during both resets was not ended");
    end
    check_reset_values("after both resets in ingest", 1);

    // both during output
    traffic_reset(3, 2, 1'b0, ADDR_ID, 32'h0, 1'b0);
    check_reset_values("after both resets in output", 1);

    // both over every cycle of a register transfer
    sweep_resets(3);

    // the whole case after both resets
    clk_reset_with_probe(3, 1'b0);
    corrected_pulses = 0;
    play_case(case_frames, 1);
    check_case_end(1);
  endtask

  // Each test runs in its own process, which keeps the generated code of one process small.
  bit test_started;
  bit test_finished;

  initial begin
    @(posedge clk);
    wait (test_started);
    case (test_name)
      "workload": test_workload();
      "backpressure": run_case_test("backpressure", 1'b1, 1'b1);
      "grid", "ecc", "parity", "review": run_case_test(test_name, 1'b0, 1'b1);
      "random": run_case_test("random", 1'b1, 1'b1);
      "registers", "reset_clk", "reset_reg", "reset_both": wait (test_finished);
      default: fail({"unknown test ", test_name});
    endcase
    test_finished = 1'b1;
  end

  initial begin
    @(posedge clk);
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    @(posedge clk);
    wait (test_started);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      test_finished = 1'b1;
    end
  end

  initial begin
    @(posedge clk);
    wait (test_started);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      test_finished = 1'b1;
    end
  end

  initial begin
    @(posedge clk);
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_finished = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    // every bench variable is set here, because gate-level runs start them at random
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_reset_fall = 0.0;
    reg_reset_fall = 0.0;
    det_valid = 1'b0;
    det_data = '0;
    det_last = 1'b0;
    det_null = 1'b0;
    obj_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    failures = 0;
    cycle = 0;
    last_progress = 0;
    checks_on = 1'b0;
    gating_lanes = 0;
    ready_mode = 0;
    ready_percent = 100;
    ready_stall = 0;
    ready_wait = 1'b0;
    case_ready_mode = 0;
    det_gaps = 1'b0;
    play_abandon = 1'b0;
    play_running = 1'b0;
    since_release = 0;
    obj_stalled = 1'b0;
    stalled_word = '0;
    expected_frame_number = 0;
    trailers_taken = 0;
    last_accept_cycle = 0;
    worst_frame_cycles = 0;
    corrected_pulses = 0;
    error_allowed = 1'b0;
    error_was_high = 1'b0;
    status_clear_pending = 1'b0;
    last_trailer = '0;
    expect_case = 1'b0;
    expect_position = 0;
    expect_limit = 0;
    expect_frame_offset = 0;
    expect_first_frame = 0;
    reg_lock = 1'b0;
    server_request = 1'b0;
    server_write = 1'b0;
    server_address = '0;
    server_data = '0;
    server_rdata = '0;
    server_check = 1'b0;
    server_expected = '0;
    server_mask = '0;
    server_what = "";
    transfer_request = 1'b0;
    transfer_word = '0;
    play_request = 1'b0;
    play_count = 0;
    play_offset = 0;
    case_end_request = 1'b0;
    case_end_offset = 0;
    load_request = 1'b0;
    sweep_request = 1'b0;
    sweep_kind = 0;
    traffic_request = 1'b0;
    traffic_kind = 0;
    traffic_stage = 0;
    traffic_write = 1'b0;
    traffic_address = '0;
    traffic_data = '0;
    traffic_arm_injection = 1'b0;
    probe_request = 1'b0;
    probe_kind = 0;
    reset_values_request = 1'b0;
    test_started = 1'b0;
    test_finished = 1'b0;
    reset_values_when = "";
    reset_values_frames = 0;
    probe_read_status = 1'b0;
    reg_aborted = 1'b0;
    ack_seen_time = 0.0;
    reg_hold_max = 1;
    inflight_rdata = '0;
    inflight_done = 1'b1;
    inflight_aborted = 1'b0;
    inflight_ack_time = 0.0;
    req_previous = 1'b0;
    ack_previous = 1'b0;
    acked_this_request = 1'b0;
    reset_in_request = 1'b0;
    held_rdata = '0;
    midcfg_pending = 0;
    own_count = 0;
    own_dropped_total = 0;
    own_query_only_total = 0;
    case_frames = 0;
    case_grid_injection = 1'b0;
    cycle_check = 1'b0;
    cycle_exact = 1'b0;
    cycle_below = 0;
    cycle_above = 0;
    foreach (tail_cut[frame]) tail_cut[frame] = 0;
    foreach (frame_cycles[frame]) frame_cycles[frame] = 0;
    foreach (frame_live[frame]) frame_live[frame] = '0;
    foreach (frame_confirmed[frame]) frame_confirmed[frame] = '0;
    foreach (frame_coasting[frame]) frame_coasting[frame] = '0;
    foreach (frame_trailer[frame]) frame_trailer[frame] = '0;
    start_new_frame();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "backpressure";
    end
    reg_hold_max = 2;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end

    test_started = 1'b1;
    wait (test_finished);
    finish_run();
  end

endmodule
