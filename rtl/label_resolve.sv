// Resolve gives every detection its cluster number in index order and feeds the
// accumulator. Own entries are read ahead into a two-entry queue. A new root gets
// the next number and is written back labelled. The last two roots numbered are
// kept, because a read issued before that write may still be on its way.
module label_resolve (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        resolve_start,
  input  logic [9:0]  det_count,

  output logic        table_ce,
  output logic        table_we,
  output logic [8:0]  table_addr,
  output logic [8:0]  table_write_addr,
  output logic [15:0] table_entry,
  input  logic [15:0] table_rdata,

  output logic        update_valid,
  output logic [8:0]  update_index,
  output logic [8:0]  update_cluster,
  output logic        update_first,
  output logic        resolve_end,
  output logic [8:0]  cluster_count,
  output logic        error
);

  localparam logic [1:0] CHASE_IDLE = 2'd0;
  localparam logic [1:0] CHASE_WAIT = 2'd1;
  localparam logic [1:0] CHASE_EVALUATE = 2'd2;

  logic        active;
  logic [9:0]  next_read;
  logic        read1_valid;
  logic [8:0]  read1_index;
  logic        read2_valid;
  logic [8:0]  read2_index;
  logic [24:0] queue [2];
  logic [1:0]  queue_count;
  logic        queue_read_pointer;
  logic        queue_write_pointer;
  logic        queue_push;
  logic        bypass;

  logic [1:0]  chase_state;
  logic [8:0]  chase_index;
  logic [8:0]  chase_at;

  logic [1:0]  cache_valid;
  logic [8:0]  cache_root [2];
  logic [8:0]  cache_number [2];
  logic [8:0]  next_number;
  logic        message_last;

  logic        head_valid;
  logic [8:0]  head_index;
  logic [15:0] head_entry;
  logic [15:0] entry;
  logic [8:0]  at;
  logic        hit_self;
  logic        hit_parent;
  logic [8:0]  hit_self_number;
  logic [8:0]  hit_parent_number;

  logic        evaluate;
  logic        consume;
  logic        message;
  logic [8:0]  message_index;
  logic [8:0]  message_number;
  logic        message_first;
  logic        assign_root;
  logic        follow;
  logic        stall;
  logic        read_ahead;
  logic [1:0]  queued_after;
  logic        finished;

  function automatic logic [15:0] make_entry(input logic [8:0] number, input logic core,
                                             input logic query_only, input logic attached);
    logic [14:0] fields;
    fields = {2'b00, 1'b1, attached, query_only, core, number};
    return {^fields, fields};
  endfunction

  // head of the queue, taken straight from the capture register when the queue is empty
  assign bypass = queue_count == 2'd0;
  assign head_valid = !bypass || read2_valid;
  assign head_index = bypass ? read2_index : queue[queue_read_pointer][24:16];
  assign head_entry = bypass ? table_rdata : queue[queue_read_pointer][15:0];

  // entry being decided: the head, or the next step of a find
  assign evaluate = (chase_state == CHASE_IDLE && head_valid) || chase_state == CHASE_EVALUATE;
  assign entry = (chase_state == CHASE_EVALUATE) ? table_rdata : head_entry;
  assign at = (chase_state == CHASE_EVALUATE) ? chase_at : head_index;

  always_comb begin
    hit_self = 1'b0;
    hit_parent = 1'b0;
    hit_self_number = cache_number[0];
    hit_parent_number = cache_number[0];
    for (int slot = 1; slot >= 0; slot--) begin
      if (cache_valid[slot] && cache_root[slot] == at) begin
        hit_self = 1'b1;
        hit_self_number = cache_number[slot];
      end
      if (cache_valid[slot] && cache_root[slot] == entry[8:0]) begin
        hit_parent = 1'b1;
        hit_parent_number = cache_number[slot];
      end
    end
  end

  always_comb begin
    message = 1'b0;
    message_number = entry[8:0];
    message_first = 1'b0;
    assign_root = 1'b0;
    follow = 1'b0;
    error = 1'b0;
    if (evaluate) begin
      if (^entry) begin
        error = 1'b1;
        assign_root = chase_state == CHASE_EVALUATE;
      end else if (hit_self) begin
        message = 1'b1;
        message_number = hit_self_number;
      end else if (entry[12]) begin
        message = 1'b1;
      end else if (chase_state == CHASE_IDLE && !entry[9] && !entry[11]) begin
        message = 1'b0;
      end else if (hit_parent) begin
        message = 1'b1;
        message_number = hit_parent_number;
      end else if (entry[8:0] == at) begin
        assign_root = chase_state == CHASE_EVALUATE || entry[9];
        follow = !assign_root;
      end else if (entry[8:0] > at && (chase_state == CHASE_EVALUATE || entry[9])) begin
        error = 1'b1;
        assign_root = 1'b1;
      end else begin
        follow = 1'b1;
      end
      if (assign_root) begin
        message = 1'b1;
        message_number = next_number;
        message_first = 1'b1;
      end
    end
  end

  assign stall = message && message_last;
  assign consume = chase_state == CHASE_IDLE && head_valid && !stall;
  assign message_index = (chase_state == CHASE_EVALUATE) ? chase_index : head_index;

  // the table port: label write, find step, or read ahead
  assign queued_after = queue_count + 2'(read2_valid) - 2'(consume);
  assign read_ahead = active && !(assign_root && !stall) && !(follow && !stall) && next_read < det_count
                   && (queued_after + 2'(read1_valid)) < 2'd2;
  assign table_ce = (assign_root && !stall) || (follow && !stall) || read_ahead;
  assign table_we = assign_root && !stall;
  assign table_addr = table_we ? at : ((follow && !stall) ? entry[8:0] : next_read[8:0]);
  assign table_write_addr = at;
  // a corrupted entry is written back as a plain core root
  assign table_entry = ^entry ? make_entry(next_number, 1'b1, 1'b0, 1'b0)
                              : make_entry(next_number, chase_state == CHASE_IDLE || entry[9], entry[10], entry[11]);

  assign queue_push = read2_valid && !(consume && bypass);
  assign finished = active && next_read >= det_count && queue_count == 2'd0 && !read1_valid
                 && !read2_valid && chase_state == CHASE_IDLE;
  assign cluster_count = next_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_read <= 10'd0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      queue_count <= 2'd0;
      queue_read_pointer <= 1'b0;
      queue_write_pointer <= 1'b0;
      chase_state <= CHASE_IDLE;
      cache_valid <= 2'b00;
      next_number <= 9'd0;
      message_last <= 1'b0;
      update_valid <= 1'b0;
      resolve_end <= 1'b0;
    end else begin
      read1_valid <= read_ahead;
      read2_valid <= read1_valid;
      message_last <= message && !stall;
      update_valid <= message && !stall;
      resolve_end <= finished;
      if (resolve_start) begin
        active <= 1'b1;
        next_read <= 10'd0;
        cache_valid <= 2'b00;
        next_number <= 9'd0;
      end else begin
        if (finished) begin
          active <= 1'b0;
        end
        if (read_ahead) begin
          next_read <= next_read + 10'd1;
        end
        if (assign_root && !stall) begin
          next_number <= next_number + 9'd1;
          cache_valid <= {cache_valid[0], 1'b1};
        end
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(consume && !bypass);
      if (queue_push) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (consume && !bypass) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      case (chase_state)
        CHASE_IDLE: begin
          if (consume && follow) begin
            chase_state <= CHASE_WAIT;
          end
        end
        CHASE_WAIT: begin
          chase_state <= CHASE_EVALUATE;
        end
        default: begin
          chase_state <= follow ? CHASE_WAIT : CHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    read1_index <= next_read[8:0];
    read2_index <= read1_index;
    if (queue_push) begin
      queue[queue_write_pointer] <= {read2_index, table_rdata};
    end
    if (consume && follow) begin
      chase_index <= head_index;
    end
    if (follow && !stall) begin
      chase_at <= entry[8:0];
    end
    if (assign_root && !stall) begin
      cache_root[1] <= cache_root[0];
      cache_number[1] <= cache_number[0];
      cache_root[0] <= at;
      cache_number[0] <= next_number;
    end
    update_index <= message_index;
    update_cluster <= message_number;
    update_first <= message_first;
  end

endmodule
