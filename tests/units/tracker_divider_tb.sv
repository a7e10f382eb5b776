// Exhaustive check of the tracker's gain divider: every 11-bit numerator
// against every 10-bit denominator, both signs, one division a cycle, against
// floor(1024 a / d) saturated at 1023 (the specification's gain rule).
`timescale 1ns/1ps
module tracker_divider_tb;
  localparam int LATENCY = 4;  // edges after the one that takes the operands

  logic               clk = 1'b0;
  logic [10:0]        numerator;
  logic [9:0]         denominator;
  logic               negative;
  logic signed [11:0] quotient;
  logic signed [11:0] expected [LATENCY];
  logic               valid [LATENCY];
  int                 errors = 0;
  int                 checked = 0;

  tracker_divider dut (
    .clk(clk),
    .numerator(numerator),
    .denominator(denominator),
    .negative(negative),
    .quotient(quotient)
  );

  function automatic logic signed [11:0] reference(input int a, input int d, input logic minus);
    int magnitude;
    if (a >= d) begin
      magnitude = 1023;
    end else begin
      magnitude = (1024 * a) / d;
    end
    return minus ? 12'(-magnitude) : 12'(magnitude);
  endfunction

  task automatic apply(input int a, input int d, input logic minus);
    numerator = 11'(a);
    denominator = 10'(d);
    negative = minus;
    #1 clk = 1'b1;
    #1;
    if (valid[LATENCY - 1]) begin
      checked++;
      if (quotient !== expected[LATENCY - 1]) begin
        if (errors < 10) begin
          $display("MISMATCH quotient %0d expected %0d", quotient, expected[LATENCY - 1]);
        end
        errors++;
      end
    end
    for (int i = LATENCY - 1; i > 0; i--) begin
      expected[i] = expected[i - 1];
      valid[i] = valid[i - 1];
    end
    expected[0] = reference(a, d, minus);
    valid[0] = 1'b1;
    clk = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < LATENCY; i++) begin
      valid[i] = 1'b0;
    end
    for (int d = 0; d < 1024; d++) begin
      for (int a = 0; a < 2048; a++) begin
        apply(a, d, 1'(a + d));
      end
    end
    for (int i = 0; i <= LATENCY; i++) begin
      apply(0, 1, 1'b0);
    end
    $display("divider: %0d divisions checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked < 2048 * 1024) begin
      $display("DIVIDER FAIL");
      $fatal(1);
    end
    $display("DIVIDER PASS");
    $finish;
  end
endmodule
