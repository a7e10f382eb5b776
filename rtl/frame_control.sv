// Frame sequencer. After reset it clears the grid and frees the tracks, then
// opens ingest. Each frame then steps through count, label, resolve and
// centroid with prediction running beside them, hands the grid to the tracker
// for gate and assign, and sends the trailer while the grid is cleared. Ingest
// opens again once both the trailer has been taken and the grid is clear.
module frame_control
  import pianette_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        ingest_open,
  input  logic        frame_first,
  input  logic        last_accepted,
  input  logic        ingest_done,
  input  logic [9:0]  det_count,

  output logic        count_start,
  input  logic        count_done,
  output logic        label_start,
  input  logic        label_done,
  output logic        resolve_start,
  input  logic        resolve_done,
  output logic        centroid_start,
  input  logic        centroid_done,
  input  logic [8:0]  cluster_count,

  output logic        predict_start,
  input  logic        predict_done,
  output logic        gate_start,
  input  logic        gate_done,
  output logic        assign_start,
  input  logic        assign_done,
  output logic        update_start,
  input  logic        update_done,
  output logic        grid_to_tracker_next,

  output logic        clear_start,
  input  logic        clear_done,
  output logic        track_init_start,
  input  logic        track_init_done,

  output logic        trailer_start,
  output logic        trailer_valid,
  output logic [15:0] trailer_frame,
  output logic [9:0]  trailer_detections,
  output logic [8:0]  trailer_clusters,
  input  logic        trailer_done,

  input  logic        parity_error,
  input  logic        ecc_uncorrectable,
  output logic        frame_error,

  output logic [3:0]  phase,
  output logic        busy,
  output logic        init_done,
  output logic [15:0] frames,
  output logic [13:0] frame_cycles
);

  phase_t state;
  logic   init_issued;
  logic   clear_busy;
  logic   track_init_busy;
  logic   predict_busy;
  logic   centroid_seen;
  logic   trailer_seen;
  logic   collecting;

  logic   clear_finished;
  logic   predict_finished;
  logic   grid_to_tracker;
  logic   centroid_finished;
  logic   trailer_finished;
  logic   error_event;

  assign clear_finished = !clear_busy || clear_done;
  assign predict_finished = !predict_busy || predict_done;
  assign centroid_finished = centroid_seen || centroid_done;

  // Next value of the grid hand-over, so that each bank can hold its own copy
  assign grid_to_tracker_next = ((state == PHASE_CENTROID) && centroid_finished && predict_finished)
                              || (grid_to_tracker && !((state == PHASE_ASSIGN) && assign_done));
  assign trailer_finished = trailer_seen || trailer_done;
  assign error_event = parity_error || ecc_uncorrectable;

  // Phase sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PHASE_INIT;
      init_issued <= 1'b0;
      init_done <= 1'b0;
      ingest_open <= 1'b0;
      grid_to_tracker <= 1'b0;
      count_start <= 1'b0;
      label_start <= 1'b0;
      resolve_start <= 1'b0;
      centroid_start <= 1'b0;
      predict_start <= 1'b0;
      gate_start <= 1'b0;
      assign_start <= 1'b0;
      update_start <= 1'b0;
      clear_start <= 1'b0;
      track_init_start <= 1'b0;
      trailer_start <= 1'b0;
      frames <= '0;
      clear_busy <= 1'b0;
      track_init_busy <= 1'b0;
      predict_busy <= 1'b0;
      centroid_seen <= 1'b0;
      trailer_seen <= 1'b0;
    end else begin
      count_start <= 1'b0;
      label_start <= 1'b0;
      resolve_start <= 1'b0;
      centroid_start <= 1'b0;
      predict_start <= 1'b0;
      gate_start <= 1'b0;
      assign_start <= 1'b0;
      update_start <= 1'b0;
      clear_start <= 1'b0;
      track_init_start <= 1'b0;
      trailer_start <= 1'b0;

      // done pulses of phases that run beside others
      if (clear_done) begin
        clear_busy <= 1'b0;
      end
      if (track_init_done) begin
        track_init_busy <= 1'b0;
      end
      if (predict_done) begin
        predict_busy <= 1'b0;
      end
      if (centroid_done) begin
        centroid_seen <= 1'b1;
      end
      if (trailer_done) begin
        trailer_seen <= 1'b1;
      end

      case (state)
        PHASE_INIT: begin
          if (!init_issued) begin
            init_issued <= 1'b1;
            clear_start <= 1'b1;
            clear_busy <= 1'b1;
            track_init_start <= 1'b1;
            track_init_busy <= 1'b1;
          end else if (clear_finished && (!track_init_busy || track_init_done)) begin
            init_done <= 1'b1;
            ingest_open <= 1'b1;
            state <= PHASE_INGEST;
          end
        end

        PHASE_INGEST: begin
          if (last_accepted) begin
            ingest_open <= 1'b0;
            state <= PHASE_INSERT;
          end
        end

        PHASE_INSERT: begin
          if (ingest_done) begin
            count_start <= 1'b1;
            predict_start <= 1'b1;
            predict_busy <= 1'b1;
            state <= PHASE_COUNT;
          end
        end

        PHASE_COUNT: begin
          if (count_done) begin
            label_start <= 1'b1;
            state <= PHASE_LABEL;
          end
        end

        PHASE_LABEL: begin
          if (label_done) begin
            resolve_start <= 1'b1;
            state <= PHASE_RESOLVE;
          end
        end

        PHASE_RESOLVE: begin
          if (resolve_done) begin
            centroid_start <= 1'b1;
            centroid_seen <= 1'b0;
            state <= PHASE_CENTROID;
          end
        end

        PHASE_CENTROID: begin
          if (centroid_finished && predict_finished) begin
            gate_start <= 1'b1;
            grid_to_tracker <= 1'b1;
            state <= PHASE_GATE;
          end
        end

        PHASE_GATE: begin
          if (gate_done) begin
            assign_start <= 1'b1;
            state <= PHASE_ASSIGN;
          end
        end

        PHASE_ASSIGN: begin
          if (assign_done) begin
            grid_to_tracker <= 1'b0;
            clear_start <= 1'b1;
            clear_busy <= 1'b1;
            update_start <= 1'b1;
            state <= PHASE_UPDATE;
          end
        end

        PHASE_UPDATE: begin
          if (update_done) begin
            trailer_start <= 1'b1;
            trailer_seen <= 1'b0;
            state <= PHASE_TRAILER;
          end
        end

        PHASE_TRAILER: begin
          if (trailer_finished && clear_finished) begin
            frames <= frames + 16'd1;
            ingest_open <= 1'b1;
            state <= PHASE_INGEST;
          end
        end

        default: state <= PHASE_INIT;
      endcase
    end
  end

  // Frame error window, from the first transfer up to the trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      collecting <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (frame_first) begin
        busy <= 1'b1;
      end else if (state == PHASE_TRAILER && trailer_finished && clear_finished) begin
        busy <= 1'b0;
      end

      if (frame_first) begin
        collecting <= 1'b1;
      end else if (state == PHASE_UPDATE && update_done) begin
        collecting <= 1'b0;
      end

      if (frame_first) begin
        frame_error <= error_event;
      end else if (collecting && error_event) begin
        frame_error <= 1'b1;
      end
    end
  end

  // Cycles since the frame's last transfer, for the assign deadline. The count
  // saturates so that a stalled frame never wraps back below the deadline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycles <= '0;
    end else if (last_accepted) begin
      frame_cycles <= '0;
    end else if (frame_cycles != '1) begin
      frame_cycles <= frame_cycles + 14'd1;
    end
  end

  // Trailer fields, held until the trailer has been taken
  assign trailer_valid = !frame_error;
  assign trailer_frame = frames;
  assign trailer_detections = det_count;
  assign trailer_clusters = cluster_count;
  assign phase = state;

endmodule
