// Signed 18 x 12 multiplier, operands registered, then split on b in three four-bit parts
module tracker_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [11:0] b,
  output logic signed [29:0] product
);

  logic signed [17:0] a_held;
  logic signed [11:0] b_held;
  logic signed [22:0] low;
  logic signed [22:0] middle;
  logic signed [21:0] high;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
  end

  always_ff @(posedge clk) begin
    low <= a_held * $signed({1'b0, b_held[3:0]});
    middle <= a_held * $signed({1'b0, b_held[7:4]});
    high <= a_held * $signed(b_held[11:8]);
  end

  always_ff @(posedge clk) begin
    product <= (30'(high) <<< 8) + (30'(middle) <<< 4) + 30'(low);
  end

endmodule
