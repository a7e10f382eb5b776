// Gain divider, floor(1024 a / d) saturated at 1023, two quotient bits a stage.
// Each stage takes the next two bits at once: it compares four times the
// remainder with one, two and three times the divisor in parallel and keeps
// the largest multiple that fits, which gives the same bits and remainder as
// two restoring steps in series at about half their depth. Three times the
// divisor is formed once, in the first stage, and travels with the divisor.
module tracker_divider (
  input  logic               clk,
  input  logic [10:0]        numerator,
  input  logic [9:0]         denominator,
  input  logic               negative,
  output logic signed [11:0] quotient
);

  // Two quotient bits and the new remainder, for a remainder below the
  // divisor, from four times the remainder less one, two and three divisors
  function automatic logic [11:0] divide_select(input logic [12:0] scaled, input logic [12:0] minus_one,
                                                input logic [12:0] minus_two, input logic [12:0] minus_three);
    if (!minus_three[12]) begin
      divide_select = {2'd3, minus_three[9:0]};
    end else if (!minus_two[12]) begin
      divide_select = {2'd2, minus_two[9:0]};
    end else if (!minus_one[12]) begin
      divide_select = {2'd1, minus_one[9:0]};
    end else begin
      divide_select = {2'd0, scaled[9:0]};
    end
  endfunction

  // Two quotient bits only, for the last stage
  function automatic logic [1:0] divide_bits(input logic [9:0] remainder, input logic [9:0] divisor, input logic [11:0] triple);
    logic [11:0] scaled;
    scaled = {remainder, 2'b00};
    if (scaled >= triple) begin
      divide_bits = 2'd3;
    end else if (scaled >= {1'b0, divisor, 1'b0}) begin
      divide_bits = 2'd2;
    end else if (scaled >= {2'b00, divisor}) begin
      divide_bits = 2'd1;
    end else begin
      divide_bits = 2'd0;
    end
  endfunction

  logic [9:0]  remainder [1:4];
  logic [9:0]  divisor [1:4];
  logic [11:0] triple [1:4];
  logic [7:0]  bits [1:4];
  logic        saturate [1:4];
  logic        sign [1:4];

  logic [12:0] first_scaled;
  logic [11:0] first;
  logic [12:0] scaled [2:4];
  logic [11:0] step [2:4];
  logic [1:0]  last;
  logic [9:0]  magnitude;

  // stage 1: three divisors as one three-operand difference, so that the
  // multiple is not formed ahead of the compare
  assign first_scaled = {1'b0, numerator[9:0], 2'b00};
  assign first = divide_select(first_scaled,
                               first_scaled - {3'b000, denominator},
                               first_scaled - {2'b00, denominator, 1'b0},
                               first_scaled - {2'b00, denominator, 1'b0} - {3'b000, denominator});

  always_ff @(posedge clk) begin
    remainder[1] <= first[9:0];
    divisor[1] <= denominator;
    triple[1] <= {1'b0, denominator, 1'b0} + {2'b00, denominator};
    bits[1] <= {first[11:10], 6'd0};
    saturate[1] <= numerator >= {1'b0, denominator};
    sign[1] <= negative;
  end

  // stages 2 to 4
  for (genvar s = 2; s <= 4; s++) begin : g_stage
    assign scaled[s] = {1'b0, remainder[s - 1], 2'b00};
    assign step[s] = divide_select(scaled[s],
                                   scaled[s] - {3'b000, divisor[s - 1]},
                                   scaled[s] - {2'b00, divisor[s - 1], 1'b0},
                                   scaled[s] - {1'b0, triple[s - 1]});

    always_ff @(posedge clk) begin
      remainder[s] <= step[s][9:0];
      divisor[s] <= divisor[s - 1];
      triple[s] <= triple[s - 1];
      bits[s] <= bits[s - 1] | (8'(step[s][11:10]) << (2 * (4 - s)));
      saturate[s] <= saturate[s - 1];
      sign[s] <= sign[s - 1];
    end
  end

  // stage 5 and sign
  assign last = divide_bits(remainder[4], divisor[4], triple[4]);
  assign magnitude = saturate[4] ? 10'd1023 : {bits[4], last};

  always_ff @(posedge clk) begin
    quotient <= sign[4] ? -$signed({2'b00, magnitude}) : $signed({2'b00, magnitude});
  end

endmodule
