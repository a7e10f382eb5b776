// Parent table with the label and resolve phases. The table is written by the
// count phase from u_neighbor, by the union-find engine and by resolve. During
// count and label every write is also sent to u_accum, which keeps a copy of the
// table in its idle memories so that three entries can be read a cycle.
module label (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          label_start,
  output logic          label_done,
  input  logic          resolve_start,
  input  logic [9:0]    det_count,

  output logic          search_valid,
  output logic [8:0]    search_index,
  input  logic          result_valid,
  input  logic [8:0]    result_index,
  input  logic          result_core,
  input  logic          result_query_only,
  input  logic [17:0]   result_match,
  input  logic [161:0]  result_neighbor,
  input  logic [8:0]    result_pair,

  input  logic          count_we,
  input  logic [8:0]    count_addr,
  input  logic [15:0]   count_entry,

  output logic          copy_we,
  output logic [8:0]    copy_addr,
  output logic [15:0]   copy_entry,
  output logic          copy_even_ce,
  output logic [7:0]    copy_even_addr,
  output logic          copy_odd_ce,
  output logic [7:0]    copy_odd_addr,
  input  logic [15:0]   copy_even_entry,
  input  logic [15:0]   copy_odd_entry,
  input  logic [1:0]    copy_bad,

  output logic          update_valid,
  output logic [8:0]    update_index,
  output logic [8:0]    update_cluster,
  output logic          update_first,
  output logic          resolve_end,
  output logic [8:0]    label_cluster_count,

  input  logic          inj_armed,
  input  logic          inj_counting,
  input  logic [3:0]    inj_mem,
  input  logic [9:0]    inj_addr,
  input  logic          inj_addr_en,
  // only the low sixteen mask bits reach the table
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   inj_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          inj_done,
  output logic          inj_skipped,
  output logic          parity_error
);

  localparam logic [3:0] MEMORY_NUMBER = 4'd10;

  logic [2:0]   queue_count;
  logic [8:0]   head_index;
  logic         head_core;
  logic         head_query_only;
  logic [161:0] head_neighbor;
  logic [17:0]  head_select;
  logic [17:0]  head_defer;
  logic         queue_pop;

  logic         union_ce;
  logic         union_we;
  logic [8:0]   union_addr;
  logic [8:0]   union_write_addr;
  logic [8:0]   write_addr;
  logic [15:0]  union_entry;
  logic         union_error;
  logic         resolve_ce;
  logic         resolve_we;
  logic [8:0]   resolve_addr;
  logic [8:0]   resolve_write_addr;
  logic         resolving;
  logic [15:0]  resolve_entry;
  logic         resolve_error;

  logic         ce;
  logic         we;
  logic [8:0]   addr;
  logic [15:0]  wdata;
  logic [15:0]  write_entry;
  logic [15:0]  rdata;
  logic [15:0]  table_rdata;
  logic         read_last;
  logic         capture_clock;
  logic         inject_match;
  logic         inject_hit;

  label_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_core(result_core),
    .result_query_only(result_query_only),
    .result_match(result_match),
    .result_neighbor(result_neighbor),
    .result_pair(result_pair),
    .pop(queue_pop),
    .count(queue_count),
    .head_index(head_index),
    .head_core(head_core),
    .head_query_only(head_query_only),
    .head_neighbor(head_neighbor),
    .head_select(head_select),
    .head_defer(head_defer)
  );

  label_union u_union (
    .clk(clk),
    .rst_n(rst_n),
    .label_start(label_start),
    .label_done(label_done),
    .det_count(det_count),
    .search_valid(search_valid),
    .search_index(search_index),
    .result_valid(result_valid),
    .queue_count(queue_count),
    .head_index(head_index),
    .head_core(head_core),
    .head_query_only(head_query_only),
    .head_neighbor(head_neighbor),
    .head_select(head_select),
    .head_defer(head_defer),
    .queue_pop(queue_pop),
    .table_ce(union_ce),
    .table_we(union_we),
    .table_addr(union_addr),
    .table_write_addr(union_write_addr),
    .table_entry(union_entry),
    .table_rdata(table_rdata),
    .copy_even_ce(copy_even_ce),
    .copy_even_addr(copy_even_addr),
    .copy_odd_ce(copy_odd_ce),
    .copy_odd_addr(copy_odd_addr),
    .copy_even_entry(copy_even_entry),
    .copy_odd_entry(copy_odd_entry),
    .copy_bad(copy_bad),
    .error(union_error)
  );

  label_resolve u_resolve (
    .clk(clk),
    .rst_n(rst_n),
    .resolve_start(resolve_start),
    .det_count(det_count),
    .table_ce(resolve_ce),
    .table_we(resolve_we),
    .table_addr(resolve_addr),
    .table_write_addr(resolve_write_addr),
    .table_entry(resolve_entry),
    .table_rdata(table_rdata),
    .update_valid(update_valid),
    .update_index(update_index),
    .update_cluster(update_cluster),
    .update_first(update_first),
    .resolve_end(resolve_end),
    .cluster_count(label_cluster_count),
    .error(resolve_error)
  );

  // table port: count phase, label phase, resolve
  always_comb begin
    if (count_we) begin
      ce = 1'b1;
      addr = count_addr;
    end else if (union_ce) begin
      ce = 1'b1;
      addr = union_addr;
    end else begin
      ce = resolve_ce;
      addr = resolve_addr;
    end
  end

  // resolve owns the writes from its start until the next label phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolving <= 1'b0;
    end else if (resolve_start) begin
      resolving <= 1'b1;
    end else if (label_start) begin
      resolving <= 1'b0;
    end
  end

  // write address, data and flip are chosen by the phase, so the deep write
  // enables of the union engine and of resolve reach only ce and we
  assign we = count_we || union_we || resolve_we;
  assign write_addr = count_we ? count_addr : (resolving ? resolve_write_addr : union_write_addr);
  assign wdata = count_we ? count_entry : (resolving ? resolve_entry : union_entry);
  assign inject_hit = inj_mem == MEMORY_NUMBER && (!inj_addr_en || inj_addr == {1'b0, write_addr});
  assign inject_match = we && inject_hit;
  assign inj_done = inject_match && inj_armed;
  assign inj_skipped = inject_match && inj_counting && !inj_armed;
  assign write_entry = (inject_hit && inj_armed) ? wdata ^ inj_mask[15:0] : wdata;

  sram_512x16 u_table (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(write_entry),
    .rdata(rdata)
  );

  // copies carry the entry as written, flipped bits included
  assign copy_we = count_we || union_we;
  assign copy_addr = count_we ? count_addr : union_write_addr;
  assign copy_entry = write_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      read_last <= ce && !we;
      parity_error <= union_error || resolve_error;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_last),
    .test_enable(test_enable),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    table_rdata <= rdata;
  end

endmodule
