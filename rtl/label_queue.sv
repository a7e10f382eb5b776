// Search results waiting for the union-find engine, with the entry reads each one needs
module label_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          result_valid,
  input  logic [8:0]    result_index,
  input  logic          result_core,
  input  logic          result_query_only,
  input  logic [17:0]   result_match,
  input  logic [161:0]  result_neighbor,
  input  logic [8:0]    result_pair,

  input  logic          pop,
  output logic [2:0]    count,
  output logic [8:0]    head_index,
  output logic          head_core,
  output logic          head_query_only,
  output logic [161:0]  head_neighbor,
  output logic [17:0]   head_select,
  output logic [17:0]   head_defer
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 9 + 1 + 1 + 162 + 18 + 18;

  logic [17:0]      select;
  logic [17:0]      defer;
  logic [17:0]      earlier;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] head;
  logic [2:0]       fill;
  logic [DEPTH-1:0] entry_clock;

  // entries to read: earlier neighbours of a core detection, all others otherwise
  always_comb begin
    for (int lane = 0; lane < 18; lane++) begin
      earlier[lane] = result_neighbor[9 * lane +: 9] < result_index;
      select[lane] = result_match[lane] && (!result_core || result_query_only || earlier[lane]);
    end
    defer = 18'd0;
    if (result_core && !result_query_only) begin
      for (int bank = 0; bank < 9; bank++) begin
        // keep slot 0 in even banks and slot 1 in odd banks to balance the copies
        if (select[2 * bank] && select[2 * bank + 1] && result_pair[bank]
            && earlier[2 * bank] && earlier[2 * bank + 1]) begin
          select[2 * bank + 1 - (bank % 2)] = 1'b0;
          defer[2 * bank + 1 - (bank % 2)] = 1'b1;
        end
      end
    end
  end

  // the head always sits in entry 0, the others move down on a pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(result_valid) - 3'(pop);
    end
  end

  assign fill = 3'(count - 3'(pop));

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic [WIDTH-1:0] stored;
      logic             load_result;
      logic             load_next;
      logic             take_next;

      assign load_result = result_valid && fill == 3'(slot);
      if (slot < DEPTH - 1) begin : g_next
        assign take_next = count > 3'(slot + 1);
      end else begin : g_last
        assign take_next = 1'b0;
      end
      assign load_next = pop && take_next;

      clock_gate u_gate (
        .clk(clk),
        .enable(load_result || load_next),
        .test_enable(test_enable),
        .gated_clk(entry_clock[slot])
      );

      // A slot that loads while an entry sits above it can only be moving down, so
      // the data select needs the count alone and pop drives only the clock gate.
      always_ff @(posedge entry_clock[slot]) begin
        stored <= take_next ? entry[(slot + 1) % DEPTH] : {result_index, result_core, result_query_only,
                                                           result_neighbor, select, defer};
      end

      assign entry[slot] = stored;
    end
  endgenerate

  assign head = entry[0];
  assign {head_index, head_core, head_query_only, head_neighbor, head_select, head_defer} = head;

endmodule
