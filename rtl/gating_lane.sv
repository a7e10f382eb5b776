// One gating lane. It holds one track and computes the pair cost of every
// cluster streamed past it in a five-stage pipeline, keeps the running
// minimum of the in-gate costs and collects four cost fields per grid word.
module gating_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        stage_load,
  input  logic [15:0] stage_position_range,
  input  logic [15:0] stage_position_azimuth,
  input  logic [7:0]  stage_scale_range,
  input  logic [3:0]  stage_shift_range,
  input  logic [7:0]  stage_scale_azimuth,
  input  logic [3:0]  stage_shift_azimuth,
  input  logic        stage_active,
  input  logic        switch_track,
  output logic        active,
  input  logic [15:0] centroid_range,
  input  logic [15:0] centroid_azimuth,
  input  logic        cluster_ok,
  input  logic [14:0] cfg_gate,
  input  logic        final_valid,
  input  logic        final_first,
  input  logic [6:0]  final_cluster,
  output logic        minimum_valid,
  output logic [14:0] minimum_cost,
  output logic [6:0]  minimum_cluster,
  output logic [63:0] word
);

  localparam logic [14:0] COST_MAX = 15'h7FFF;

  // Track registers, staged while the previous group runs
  logic        staged_clk;
  logic        track_clk;
  logic [15:0] staged_position [2];
  logic [7:0]  staged_scale [2];
  logic [3:0]  staged_shift [2];
  logic        staged_active;
  logic [15:0] track_position [2];
  logic [7:0]  track_scale [2];
  logic [3:0]  track_shift [2];

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(test_enable),
    .gated_clk(staged_clk)
  );

  clock_gate u_track_gate (
    .clk(clk),
    .enable(switch_track),
    .test_enable(test_enable),
    .gated_clk(track_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_position[0] <= stage_position_range;
    staged_position[1] <= stage_position_azimuth;
    staged_scale[0] <= stage_scale_range;
    staged_scale[1] <= stage_scale_azimuth;
    staged_shift[0] <= stage_shift_range;
    staged_shift[1] <= stage_shift_azimuth;
    staged_active <= stage_active;
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= staged_active;
    end
  end

  always_ff @(posedge track_clk) begin
    track_position <= staged_position;
    track_scale <= staged_scale;
    track_shift <= staged_shift;
  end

  // Stage A: innovation magnitude
  logic [15:0] centroid [2];
  logic [16:0] difference [2];
  logic [15:0] reverse [2];
  logic [15:0] innovation [2];
  logic [7:0]  innovation_scale [2];
  logic [3:0]  innovation_shift [2];

  assign centroid[0] = centroid_range;
  assign centroid[1] = centroid_azimuth;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      difference[a] = {1'b0, centroid[a]} - {1'b0, track_position[a]};
      reverse[a] = track_position[a] - centroid[a];
    end
  end

  // both differences side by side, the borrow picks one
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      innovation[a] <= difference[a][16] ? reverse[a] : difference[a][15:0];
      innovation_scale[a] <= track_scale[a];
      innovation_shift[a] <= track_shift[a];
    end
  end

  // Stage B: scale multiply in two 16 x 4 halves
  logic [19:0] scaled_low [2];
  logic [19:0] scaled_high [2];
  logic [3:0]  scaled_shift [2];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      scaled_low[a] <= innovation[a] * innovation_scale[a][3:0];
      scaled_high[a] <= innovation[a] * innovation_scale[a][7:4];
      scaled_shift[a] <= innovation_shift[a];
    end
  end

  // Stage C: halves added, normalised innovation in 1/16 sigma, clamped
  logic [23:0] scaled [2];
  logic [23:0] normalised_wide [2];
  logic [8:0]  normalised [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      scaled[a] = {scaled_high[a], 4'd0} + 24'(scaled_low[a]);
      normalised_wide[a] = scaled[a] >> scaled_shift[a];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      normalised[a] <= (normalised_wide[a] > 24'd511) ? 9'd511 : normalised_wide[a][8:0];
    end
  end

  // Stage D: square
  logic [17:0] square [2];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      square[a] <= normalised[a] * normalised[a];
    end
  end

  // Stage E: cost
  logic [18:0] square_sum;
  logic [16:0] quarter;
  logic [14:0] cost;

  assign square_sum = {1'b0, square[0]} + {1'b0, square[1]};
  assign quarter = 17'(square_sum >> 2);

  always_ff @(posedge clk) begin
    if (!cluster_ok || (quarter > {2'b00, COST_MAX})) begin
      cost <= COST_MAX;
    end else begin
      cost <= quarter[14:0];
    end
  end

  // Stage F: running minimum and cost fields
  logic        in_gate;
  logic        lower;
  logic [15:0] cost_field;

  assign in_gate = (cost <= cfg_gate) && (cost != COST_MAX);
  assign lower = final_first || !minimum_valid || (cost < minimum_cost);
  assign cost_field = {^cost, cost};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum_valid <= 1'b0;
      minimum_cost <= 15'd0;
      minimum_cluster <= 7'd0;
    end else if (final_valid) begin
      if (final_first) begin
        minimum_valid <= 1'b0;
      end
      if (in_gate && lower) begin
        minimum_valid <= 1'b1;
        minimum_cost <= cost;
        minimum_cluster <= final_cluster;
      end
    end
  end

  // Grid word, written out in the cycle after its last field
  always_ff @(posedge clk) begin
    if (final_valid) begin
      for (int f = 0; f < 4; f++) begin
        if (32'(final_cluster[1:0]) == f) begin
          word[16 * f +: 16] <= cost_field;
        end
      end
    end
  end

endmodule
