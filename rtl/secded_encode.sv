// Extended Hamming (64,57) encoder for the track memories
module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] word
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

  logic [63:0] spread;
  logic [5:0]  check;

  // data bits at the non-power-of-two positions
  always_comb begin
    spread = '0;
    for (int i = 0; i < 57; i++) begin
      spread[data_position(i)] = data[i];
    end
  end

  // Hamming check bits
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      check[j] = 1'b0;
      for (int p = 3; p < 64; p++) begin
        if (((p >> j) & 1) == 1) begin
          check[j] = check[j] ^ spread[p];
        end
      end
    end
  end

  // overall parity
  always_comb begin
    word = spread;
    for (int j = 0; j < 6; j++) begin
      word[1 << j] = check[j];
    end
    word[0] = ^word[63:1];
  end

endmodule
