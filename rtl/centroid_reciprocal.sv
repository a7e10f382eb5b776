// Pipelined floor(65536 / count): restoring division, one quotient bit in the
// first stage and two in each of the eight stages after it. The cluster number
// and the count travel with the quotient.
module centroid_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [9:0]  count,
  input  logic [6:0]  cluster,
  output logic        ready,
  output logic [16:0] quotient,
  output logic [9:0]  count_out,
  output logic [6:0]  cluster_out
);

  localparam int STAGES = 9;

  logic [STAGES-1:0] valid;
  logic [9:0]        remainder [STAGES];
  logic [16:0]       partial [STAGES];
  logic [9:0]        divisor [STAGES];
  logic [6:0]        number [STAGES];

  // one restoring step: shift in a dividend bit, subtract when the divisor fits
  // the remainder stays below the divisor, so ten bits hold it
  function automatic logic [10:0] divide_step(input logic [9:0] remainder_in, input logic dividend_bit,
                                              input logic [9:0] divisor_in);
    logic [10:0] shifted;
    logic        fits;
    shifted = {remainder_in, dividend_bit};
    fits = shifted >= {1'b0, divisor_in};
    return {fits, fits ? 10'(shifted - {1'b0, divisor_in}) : shifted[9:0]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    logic [10:0] first;
    logic [10:0] second;

    // the dividend is 1 followed by sixteen zeros
    first = divide_step(10'd0, 1'b1, count);
    remainder[0] <= first[9:0];
    partial[0] <= {16'd0, first[10]};
    divisor[0] <= count;
    number[0] <= cluster;

    for (int stage = 1; stage < STAGES; stage++) begin
      first = divide_step(remainder[stage-1], 1'b0, divisor[stage-1]);
      second = divide_step(first[9:0], 1'b0, divisor[stage-1]);
      remainder[stage] <= second[9:0];
      partial[stage] <= {partial[stage-1][14:0], first[10], second[10]};
      divisor[stage] <= divisor[stage-1];
      number[stage] <= number[stage-1];
    end
  end

  assign ready = valid[STAGES-1];
  assign quotient = partial[STAGES-1];
  assign count_out = divisor[STAGES-1];
  assign cluster_out = number[STAGES-1];

endmodule
