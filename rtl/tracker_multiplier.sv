// Signed 18 x 12 multiplier, operands registered, then split on the low six bits of b
module tracker_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [11:0] b,
  output logic signed [29:0] product
);

  logic signed [17:0] a_held;
  logic signed [11:0] b_held;
  logic signed [24:0] low;
  logic signed [23:0] high;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
  end

  always_ff @(posedge clk) begin
    low <= a_held * $signed({1'b0, b_held[5:0]});
    high <= a_held * $signed(b_held[11:6]);
  end

  always_ff @(posedge clk) begin
    product <= (30'(high) <<< 6) + 30'(low);
  end

endmodule
