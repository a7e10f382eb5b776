// Gain divider, floor(1024 a / d) saturated at 1023, two quotient bits a stage
module tracker_divider (
  input  logic               clk,
  input  logic [10:0]        numerator,
  input  logic [9:0]         denominator,
  input  logic               negative,
  output logic signed [11:0] quotient
);

  function automatic logic [10:0] divide_step(input logic [9:0] remainder, input logic [9:0] divisor);
    logic [10:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled >= {1'b0, divisor}) begin
      divide_step = {1'b1, 10'(doubled - {1'b0, divisor})};
    end else begin
      divide_step = {1'b0, doubled[9:0]};
    end
  endfunction

  logic [9:0] remainder [1:4];
  logic [9:0] divisor [1:4];
  logic [7:0] bits [1:4];
  logic       saturate [1:4];
  logic       sign [1:4];

  logic [10:0] first;
  logic [10:0] second;
  logic [10:0] step_high [2:4];
  logic [10:0] step_low [2:4];
  logic [10:0] last_high;
  logic        last_bit;
  logic [9:0]  magnitude;

  // stage 1
  assign first = divide_step(numerator[9:0], denominator);
  assign second = divide_step(first[9:0], denominator);

  always_ff @(posedge clk) begin
    remainder[1] <= second[9:0];
    divisor[1] <= denominator;
    bits[1] <= {first[10], second[10], 6'd0};
    saturate[1] <= numerator >= {1'b0, denominator};
    sign[1] <= negative;
  end

  // stages 2 to 4
  for (genvar s = 2; s <= 4; s++) begin : g_stage
    assign step_high[s] = divide_step(remainder[s - 1], divisor[s - 1]);
    assign step_low[s] = divide_step(step_high[s][9:0], divisor[s - 1]);

    always_ff @(posedge clk) begin
      remainder[s] <= step_low[s][9:0];
      divisor[s] <= divisor[s - 1];
      bits[s] <= bits[s - 1] | (8'({step_high[s][10], step_low[s][10]}) << (2 * (4 - s)));
      saturate[s] <= saturate[s - 1];
      sign[s] <= sign[s - 1];
    end
  end

  // stage 5 and sign
  assign last_high = divide_step(remainder[4], divisor[4]);
  assign last_bit = {last_high[9:0], 1'b0} >= {1'b0, divisor[4]};
  assign magnitude = saturate[4] ? 10'd1023 : {bits[4], last_high[10], last_bit};

  always_ff @(posedge clk) begin
    quotient <= sign[4] ? -$signed({2'b00, magnitude}) : $signed({2'b00, magnitude});
  end

endmodule
