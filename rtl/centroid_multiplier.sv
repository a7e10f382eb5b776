// 22 x 18 signed multiplier in three stages: the operands, two partial products,
// and their sum, shifted and limited to the centroid
module centroid_multiplier (
  input  logic               clk,
  input  logic signed [21:0] sum,
  input  logic        [16:0] reciprocal,
  input  logic               saturate,
  output logic        [15:0] centre
);

  // The low nine bits of the low product pass no carry on, and bits 2:0 of
  // lower_full only matter through their carry, since the shift drops them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [30:0] low_full;
  logic        [15:0] lower_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] sum_held;
  logic        [16:0] reciprocal_held;
  logic signed [30:0] high_full;
  logic        [21:0] low_product;
  logic signed [30:0] high_product;
  logic        [15:0] upper_sum;
  logic        [15:0] upper_total;
  logic signed [27:0] shifted;

  // The operands are registered beside the multiplier, because the sums word
  // arrives from the capture register at the memory through a select.
  assign low_full = sum_held * $signed({1'b0, reciprocal_held[8:0]});
  assign high_full = sum_held * $signed({1'b0, reciprocal_held[16:9]});

  // low + high * 512, added in two halves split at bit 24
  assign lower_full = {1'b0, low_product[14:0]} + {1'b0, high_product[14:0]};
  assign upper_sum = {{9{low_product[21]}}, low_product[21:15]} + high_product[30:15];
  assign upper_total = upper_sum + {15'd0, lower_full[15]};
  assign shifted = $signed({upper_total, lower_full[14:3]});

  always_ff @(posedge clk) begin
    sum_held <= sum;
    reciprocal_held <= reciprocal;
    low_product <= low_full[30:9];
    high_product <= high_full;
    if (saturate && shifted > 28'sd65535) begin
      centre <= 16'hFFFF;
    end else begin
      centre <= shifted[15:0];
    end
  end

endmodule
