// Register-port crossing between reg_clk and clk. The reg_clk front end
// registers reg_req and freezes address, write enable and write data while
// the request is up; the clk side sees the request through a synchroniser,
// copies the frozen fields, performs the access once and raises its
// acknowledge with the read data held. The acknowledge returns through a
// second synchroniser and the front end captures the read data as it rises.
module reg_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        test_mode,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  // byte lanes are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        acc_valid,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // Front-end clock and resets
  logic front_clk;
  logic front_rst_n;
  logic core_seen_rst_n;
  logic ack_rst_n;

  clock_mux u_clock_mux (
    .func_clk (reg_clk),
    .test_clk (clk),
    .select   (test_mode),
    .clk_out  (front_clk)
  );

  reset_sync u_front_reset (
    .clk        (front_clk),
    .rst_in_n   (reg_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_pin_n),
    .rst_out_n  (front_rst_n)
  );

  // rst_n seen in the reg_clk domain, so reg_ack drops at once when the clk side is reset
  reset_sync u_core_reset (
    .clk        (front_clk),
    .rst_in_n   (rst_pin_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_pin_n),
    .rst_out_n  (core_seen_rst_n)
  );

  assign ack_rst_n = front_rst_n && core_seen_rst_n;

  // Front-end request
  logic        front_ready;
  logic        request;
  logic        request_we;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge front_clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      front_ready <= 1'b0;
      request <= 1'b0;
    end else begin
      front_ready <= 1'b1;
      request <= reg_req && front_ready;
    end
  end

  // The fields stop loading when the front end enters reset, so a clk-side copy
  // taken during a reg_rst_n reset still sees one whole access.
  always_ff @(posedge front_clk) begin
    if (front_ready && !request) begin
      request_we <= reg_we;
      request_addr <= reg_addr[11:2];
      request_wdata <= reg_wdata;
    end
  end

  // Request into clk
  logic request_sync;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Access and acknowledge in clk
  logic        ack_core;
  logic [31:0] rdata_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      ack_core <= 1'b0;
    end else begin
      acc_valid <= request_sync && !ack_core && !acc_valid;
      if (acc_valid) begin
        ack_core <= 1'b1;
      end else if (!request_sync) begin
        ack_core <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !ack_core && !acc_valid) begin
      acc_we <= request_we;
      acc_addr <= request_addr;
      acc_wdata <= request_wdata;
    end
    if (acc_valid) begin
      rdata_core <= acc_we ? 32'd0 : acc_rdata;
    end
  end

  // Acknowledge into reg_clk
  logic ack_sync;
  logic ack_seen;

  sync_2ff u_ack_sync (
    .clk   (front_clk),
    .rst_n (front_rst_n),
    .d     (ack_core),
    .q     (ack_sync)
  );

  always_ff @(posedge front_clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      ack_seen <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_seen <= ack_sync;
      if (ack_sync && !ack_seen) begin
        reg_rdata <= rdata_core;
      end
    end
  end

  always_ff @(posedge front_clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_sync;
    end
  end

endmodule
