// Deliberate test input: obj_valid comes from a flip-flop without reset, so the
// four-state check must report it
module pianette (
  input clk, input rst_n, input reg_clk, input reg_rst_n,
  input det_valid, output det_ready, input [63:0] det_data, input det_last, input det_null,
  output obj_valid, input obj_ready, output [63:0] obj_data, output obj_last,
  output safety_error, output safety_corrected,
  input reg_req, output reg_ack, input reg_we, input [11:0] reg_addr,
  input [31:0] reg_wdata, output [31:0] reg_rdata,
  input scan_en, input test_mode, input [5:0] scan_in, output [5:0] scan_out
);
  reg held;
  always @(posedge clk) held <= held;
  assign det_ready = 1'b0;
  assign obj_valid = held;
  assign obj_data = 64'd0;
  assign obj_last = 1'b0;
  assign safety_error = 1'b0;
  assign safety_corrected = 1'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = 32'd0;
  assign scan_out = 6'd0;
endmodule
