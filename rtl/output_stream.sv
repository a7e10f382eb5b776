// Object stream to the pins. Object words from the tracker and the frame's
// trailer pass through a two-entry skid buffer, so the pins are driven from
// flip-flops and the ready toward the tracker is a flip-flop too. The trailer
// goes in after the last object word and carries the number of object words
// counted here.
module output_stream (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        obj_wr_valid,
  input  logic [63:0] obj_wr_data,
  output logic        obj_wr_ready,

  input  logic        trailer_start,
  input  logic        trailer_valid,
  input  logic [15:0] trailer_frame,
  input  logic [9:0]  trailer_detections,
  input  logic [8:0]  trailer_clusters,
  output logic        trailer_done,

  output logic        obj_valid,
  output logic [63:0] obj_data,
  output logic        obj_last,
  input  logic        obj_ready
);

  logic        trailer_pending;
  logic [7:0]  object_count;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;

  // Input side, object words or the trailer
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_fire;
  logic        out_free;

  assign in_valid = obj_wr_valid || trailer_pending;
  assign in_data = trailer_pending
                 ? {trailer_valid, 7'd0, object_count, trailer_frame, 10'd0, trailer_detections,
                    3'd0, trailer_clusters}
                 : obj_wr_data;
  assign obj_wr_ready = !spare_valid && !trailer_pending;
  assign in_fire = in_valid && !spare_valid;
  assign out_free = !obj_valid || obj_ready;

  // Trailer request and object count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_pending <= 1'b0;
      object_count <= '0;
    end else begin
      if (trailer_start) begin
        trailer_pending <= 1'b1;
      end else if (trailer_pending && in_fire) begin
        trailer_pending <= 1'b0;
      end

      if (trailer_pending && in_fire) begin
        object_count <= '0;
      end else if (obj_wr_valid && obj_wr_ready) begin
        object_count <= object_count + 8'd1;
      end
    end
  end

  // Skid buffer control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obj_valid <= 1'b0;
      obj_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
      trailer_done <= 1'b0;
    end else begin
      trailer_done <= obj_valid && obj_ready && obj_last;

      if (out_free) begin
        if (spare_valid) begin
          obj_valid <= 1'b1;
          obj_last <= spare_last;
          spare_valid <= 1'b0;
        end else begin
          obj_valid <= in_valid;
          obj_last <= trailer_pending;
        end
      end else if (in_fire) begin
        spare_valid <= 1'b1;
        spare_last <= trailer_pending;
      end
    end
  end

  // Skid buffer data
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid) begin
        obj_data <= spare_data;
      end else if (in_valid) begin
        obj_data <= in_data;
      end
    end else if (in_fire) begin
      spare_data <= in_data;
    end
  end

endmodule
