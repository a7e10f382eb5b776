// Extended Hamming (64,57) decoder, corrects one error and flags two
module secded_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic int data_position(int index);
    int count;
    count = 0;
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == index) begin
          return p;
        end
        count++;
      end
    end
    return 0;
  endfunction

  logic [5:0]  syndrome;
  logic        parity;
  logic [63:0] fixed;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      syndrome[j] = 1'b0;
      for (int p = 1; p < 64; p++) begin
        if (((p >> j) & 1) == 1) begin
          syndrome[j] = syndrome[j] ^ word[p];
        end
      end
    end
  end

  assign parity = ^word;
  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != 6'd0);

  always_comb begin
    fixed = word;
    if (parity) begin
      fixed[syndrome] = ~word[syndrome];
    end
  end

  always_comb begin
    for (int i = 0; i < 57; i++) begin
      data[i] = fixed[data_position(i)];
    end
  end

endmodule
