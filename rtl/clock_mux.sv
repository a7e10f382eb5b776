// test clock mux: select high gives the test clock
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0(func_clk),
    .A1(test_clk),
    .S(select),
    .X(clk_out)
  );

endmodule
