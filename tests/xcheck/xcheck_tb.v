// Four-state reset check: after both resets, no control output may be unknown
`timescale 1ns/1ps
module xcheck_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg det_valid = 1'b0;
  reg [63:0] det_data = 64'd0;
  reg det_last = 1'b0;
  reg det_null = 1'b0;
  reg obj_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [5:0] scan_in = 6'd0;

  wire det_ready;
  wire obj_valid;
  wire [63:0] obj_data;
  wire obj_last;
  wire safety_error;
  wire safety_corrected;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [5:0] scan_out;

  integer cycle;
  integer unknown;

  always #4.34 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  pianette dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .det_valid(det_valid), .det_ready(det_ready), .det_data(det_data),
    .det_last(det_last), .det_null(det_null),
    .obj_valid(obj_valid), .obj_ready(obj_ready), .obj_data(obj_data), .obj_last(obj_last),
    .safety_error(safety_error), .safety_corrected(safety_corrected),
    .reg_req(reg_req), .reg_ack(reg_ack), .reg_we(reg_we), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    unknown = 0;
    #100;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // synchronisers release within three cycles of each clock
    repeat (4) @(posedge reg_clk);

    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(negedge clk);
      if (^{det_ready, obj_valid, obj_last, safety_error, safety_corrected, reg_ack, scan_out} === 1'bx) begin
        if (unknown < 10)
          $display("XCHECK unknown control output at cycle %0d: det_ready=%b obj_valid=%b obj_last=%b safety_error=%b safety_corrected=%b reg_ack=%b scan_out=%b",
                   cycle, det_ready, obj_valid, obj_last, safety_error, safety_corrected, reg_ack, scan_out);
        unknown = unknown + 1;
      end
    end

    if (unknown == 0)
      $display("XCHECK PASS 2000 cycles after reset, no unknown control output");
    else
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
