// One neighbour compare unit beside a grid bank. The query arrives as windows of
// accepted in-bin offsets and Doppler, already shifted for this bank's bin step.
module compare_slot (
  input  logic [31:0] slot,
  input  logic        enable,
  input  logic [8:0]  query_index,
  input  logic [7:0]  range_low,
  input  logic [7:0]  range_high,
  input  logic [7:0]  azimuth_low,
  input  logic [7:0]  azimuth_high,
  input  logic [7:0]  doppler_low,
  input  logic [7:0]  doppler_high,
  output logic        good,
  output logic        match,
  output logic        self_hit,
  output logic        parity_fail
);

  logic       valid;
  logic [7:0] range_offset;
  logic [7:0] azimuth_offset;
  logic [7:0] doppler;
  logic       range_near;
  logic       azimuth_near;
  logic       doppler_near;

  assign good = ~^slot;
  assign valid = enable && good && slot[31];

  assign range_offset = {1'b0, slot[21:15]};
  assign azimuth_offset = {1'b0, slot[14:8]};
  assign doppler = {slot[7], slot[7:1]};

  // low limit inclusive, high limit exclusive
  assign range_near = range_offset >= range_low && range_offset < range_high;
  assign azimuth_near = azimuth_offset >= azimuth_low && azimuth_offset < azimuth_high;
  assign doppler_near = $signed(doppler) >= $signed(doppler_low) && $signed(doppler) < $signed(doppler_high);

  assign self_hit = valid && (slot[30:22] == query_index);
  assign match = valid && !self_hit && range_near && azimuth_near && doppler_near;
  assign parity_fail = enable && !good;

endmodule
