// Resolve gives every detection its cluster number in index order and feeds the
// accumulator. Own entries are read ahead into a two-entry queue. A new root gets
// the next number and is written back labelled. The last two roots numbered are
// kept, because a read issued before that write may still be on its way. After a
// find, the core start entry and every unlabelled entry the find passed are written
// back labelled, so no entry is walked twice. The find keeps the first 16 entries
// it passes, which are written back one a cycle, and a longer path is read again
// from its 17th entry.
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

  localparam logic [2:0] CHASE_IDLE = 3'd0;
  localparam logic [2:0] CHASE_WAIT = 3'd1;
  localparam logic [2:0] CHASE_EVALUATE = 3'd2;
  localparam logic [2:0] BACK_START = 3'd3;
  localparam logic [2:0] BACK_ISSUE = 3'd4;
  localparam logic [2:0] BACK_WAIT = 3'd5;
  localparam logic [2:0] BACK_EVALUATE = 3'd6;
  localparam logic [2:0] BACK_BUFFER = 3'd7;
  localparam int         PATH_BUFFER = 16;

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

  logic [2:0]  chase_state;
  logic [8:0]  chase_index;
  logic [8:0]  chase_at;
  logic [8:0]  chase_first;
  logic [2:0]  chase_flags;
  logic        chase_many;

  logic [8:0]  back_at;
  logic [8:0]  back_stop;
  logic        back_stop_written;
  logic        back_walk;
  logic [8:0]  back_number;
  logic        hit_parent_taken;
  logic        chase_end;
  logic        start_write;
  logic        walk_needed;
  logic        back_write;
  logic        back_port;
  logic [15:0] back_entry;
  logic [8:0]  back_write_addr;
  logic        back_done;

  // entries passed by the find
  logic [8:0]  path_index [PATH_BUFFER];
  logic [2:0]  path_flags [PATH_BUFFER];
  logic [4:0]  path_count;
  logic [3:0]  path_read;
  logic [8:0]  path_rest;
  logic        path_rest_valid;
  logic        path_append;
  logic        path_last;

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
    hit_parent_taken = 1'b0;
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
        hit_parent_taken = 1'b1;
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

  // write-back after a find: the core start entry at once unless a root is
  // written in the same cycle, then the entries the find passed, read again
  assign chase_end = chase_state == CHASE_EVALUATE && message && !stall;
  assign start_write = chase_end && chase_flags[0] && !assign_root;
  assign walk_needed = chase_many || hit_parent_taken;
  assign back_write = start_write || chase_state == BACK_START || chase_state == BACK_EVALUATE
                   || chase_state == BACK_BUFFER;
  assign back_port = back_write || chase_state == BACK_ISSUE;
  assign back_write_addr = (chase_state == BACK_EVALUATE) ? back_at
                         : (chase_state == BACK_BUFFER) ? path_index[path_read] : chase_index;
  assign back_entry = (chase_state == BACK_EVALUATE)
                    ? make_entry(back_number, table_rdata[9], table_rdata[10], table_rdata[11])
                    : (chase_state == BACK_BUFFER)
                    ? make_entry(back_number, path_flags[path_read][0], path_flags[path_read][1],
                                 path_flags[path_read][2])
                    : make_entry(start_write ? message_number : back_number, chase_flags[0],
                                 chase_flags[1], chase_flags[2]);
  assign back_done = back_at == back_stop || (table_rdata[8:0] == back_stop && !back_stop_written);

  // every step of the find is kept, and the stop too when its parent was a cached root
  assign path_append = chase_state == CHASE_EVALUATE && (follow || (chase_end && hit_parent_taken));
  assign path_last = 5'(path_read) + 5'd1 == path_count;

  // the table port: label write, find step, write-back, or read ahead
  assign queued_after = queue_count + 2'(read2_valid) - 2'(consume);
  assign read_ahead = active && !(assign_root && !stall) && !(follow && !stall) && !back_port
                   && next_read < det_count && (queued_after + 2'(read1_valid)) < 2'd2;
  assign table_ce = (assign_root && !stall) || (follow && !stall) || back_port || read_ahead;
  assign table_we = (assign_root && !stall) || back_write;
  assign table_addr = (assign_root && !stall) ? at
                    : back_write ? back_write_addr
                    : (chase_state == BACK_ISSUE) ? back_at
                    : ((follow && !stall) ? entry[8:0] : next_read[8:0]);
  assign table_write_addr = back_write ? back_write_addr : at;
  // a corrupted entry is written back as a plain core root
  assign table_entry = back_write ? back_entry
                     : ^entry ? make_entry(next_number, 1'b1, 1'b0, 1'b0)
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
        CHASE_EVALUATE: begin
          if (follow) begin
            chase_state <= CHASE_WAIT;
          end else if (chase_flags[0] && assign_root) begin
            chase_state <= BACK_START;
          end else if (walk_needed) begin
            chase_state <= BACK_BUFFER;
          end else begin
            chase_state <= CHASE_IDLE;
          end
        end
        BACK_START: begin
          chase_state <= back_walk ? BACK_BUFFER : CHASE_IDLE;
        end
        BACK_BUFFER: begin
          if (path_last) begin
            chase_state <= path_rest_valid ? BACK_ISSUE : CHASE_IDLE;
          end
        end
        BACK_ISSUE: begin
          chase_state <= BACK_WAIT;
        end
        BACK_WAIT: begin
          chase_state <= BACK_EVALUATE;
        end
        default: begin
          chase_state <= back_done ? CHASE_IDLE : BACK_ISSUE;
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
      chase_first <= head_entry[8:0];
      chase_flags <= {head_entry[11], head_entry[10], head_entry[9]};
      chase_many <= 1'b0;
    end
    if (follow && !stall) begin
      chase_at <= entry[8:0];
    end
    if (chase_state == CHASE_EVALUATE && follow) begin
      chase_many <= 1'b1;
    end
    if (chase_end) begin
      back_at <= chase_first;
      back_stop <= chase_at;
      back_stop_written <= hit_parent_taken;
      back_walk <= walk_needed;
      back_number <= message_number;
    end
    if (chase_state == BACK_EVALUATE) begin
      back_at <= table_rdata[8:0];
    end
    if (chase_state == BACK_BUFFER && path_last) begin
      back_at <= path_rest;
    end

    if (consume && follow) begin
      path_count <= 5'd0;
      path_rest_valid <= 1'b0;
    end
    if (path_append) begin
      if (path_count < 5'(PATH_BUFFER)) begin
        path_index[path_count[3:0]] <= chase_at;
        path_flags[path_count[3:0]] <= table_rdata[11:9];
        path_count <= path_count + 5'd1;
      end else if (!path_rest_valid) begin
        path_rest <= chase_at;
        path_rest_valid <= 1'b1;
      end
    end
    if (chase_end) begin
      path_read <= 4'd0;
    end else if (chase_state == BACK_BUFFER) begin
      path_read <= path_read + 4'd1;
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
