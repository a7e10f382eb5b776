// Fine coordinates, bin, in-bin offset and reduced Doppler of one detection
module grid_binning (
  input  logic [15:0] range_code,
  input  logic [15:0] azimuth_code,
  input  logic [6:0]  doppler_code,
  input  logic [3:0]  range_shift,
  input  logic [3:0]  azimuth_shift,
  output logic [8:0]  range_bin,
  output logic [6:0]  range_offset,
  output logic [3:0]  range_third,
  output logic [1:0]  range_residue,
  output logic [8:0]  azimuth_bin,
  output logic [6:0]  azimuth_offset,
  output logic [3:0]  azimuth_third,
  output logic [1:0]  azimuth_residue,
  output logic [6:0]  doppler,
  output logic        outside
);

  logic [3:0]  range_step;
  logic [3:0]  azimuth_step;
  logic [15:0] fine_range;
  logic [15:0] fine_azimuth;

  // shifts below 7 act as 7
  assign range_step = (range_shift < 4'd7) ? 4'd0 : range_shift - 4'd7;
  assign azimuth_step = (azimuth_shift < 4'd7) ? 4'd0 : azimuth_shift - 4'd7;

  assign fine_range = range_code >> range_step;
  assign fine_azimuth = azimuth_code >> azimuth_step;

  assign range_bin = fine_range[15:7];
  assign range_offset = fine_range[6:0];
  assign azimuth_bin = fine_azimuth[15:7];
  assign azimuth_offset = fine_azimuth[6:0];
  assign doppler = doppler_code;
  assign outside = (range_bin > 9'd47) || (azimuth_bin > 9'd47);

  // division by 3 of a six-bit bin as (x * 43) >> 7, exact below 64
  function automatic logic [3:0] third(input logic [5:0] bin);
    return 4'(({5'd0, bin} * 11'd43) >> 7);
  endfunction

  assign range_third = third(range_bin[5:0]);
  assign azimuth_third = third(azimuth_bin[5:0]);
  assign range_residue = 2'(range_bin[5:0] - 6'(range_third * 3));
  assign azimuth_residue = 2'(azimuth_bin[5:0] - 6'(azimuth_third * 3));

endmodule
