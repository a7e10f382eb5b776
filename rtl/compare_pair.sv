// Tells whether the two slots of one grid word are neighbours of each other
module compare_pair (
  // parity bits and the slot indices are checked by the compare units
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  good,
  input  logic        enable,
  input  logic [6:0]  eps_range,
  input  logic [6:0]  eps_azimuth,
  input  logic [6:0]  eps_doppler,
  output logic        pair
);

  logic              both_valid;
  logic signed [7:0] range_difference;
  logic signed [7:0] azimuth_difference;
  logic signed [7:0] doppler_difference;

  assign both_valid = enable && word[31] && word[63] && good[0] && good[1];

  assign range_difference = $signed({1'b0, word[53:47]}) - $signed({1'b0, word[21:15]});
  assign azimuth_difference = $signed({1'b0, word[46:40]}) - $signed({1'b0, word[14:8]});
  assign doppler_difference = $signed({word[39], word[39:33]}) - $signed({word[7], word[7:1]});

  assign pair = both_valid
             && (range_difference <= $signed({1'b0, eps_range}))
             && (range_difference >= -$signed({1'b0, eps_range}))
             && (azimuth_difference <= $signed({1'b0, eps_azimuth}))
             && (azimuth_difference >= -$signed({1'b0, eps_azimuth}))
             && (doppler_difference <= $signed({1'b0, eps_doppler}))
             && (doppler_difference >= -$signed({1'b0, eps_doppler}));

endmodule
