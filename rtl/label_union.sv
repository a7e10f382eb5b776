// Union-find engine of the label phase, working on one search result at a time.
// The neighbour entries it needs are read three a cycle (even copy, odd copy,
// parent table) and each returned entry is settled in the cycle it arrives. The
// rare cases (a find that has to follow pointers, a second root, a query-only
// attach) are queued and worked off one a cycle once no reads are in flight.
// Roots stay the lowest index of their tree, so a find only ever steps down.
// Table writes are registered and made one cycle after they are decided, and no
// read is started in that cycle.
module label_union (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          label_start,
  output logic          label_done,
  input  logic [9:0]    det_count,

  output logic          search_valid,
  output logic [8:0]    search_index,
  input  logic          result_valid,

  input  logic [2:0]    queue_count,
  input  logic [8:0]    head_index,
  input  logic          head_core,
  input  logic          head_query_only,
  input  logic [161:0]  head_neighbor,
  input  logic [17:0]   head_select,
  input  logic [17:0]   head_defer,
  output logic          queue_pop,

  output logic          table_ce,
  output logic          table_we,
  output logic [8:0]    table_addr,
  output logic [8:0]    table_write_addr,
  output logic [15:0]   table_entry,
  input  logic [15:0]   table_rdata,

  output logic          copy_even_ce,
  output logic [7:0]    copy_even_addr,
  output logic          copy_odd_ce,
  output logic [7:0]    copy_odd_addr,
  input  logic [15:0]   copy_even_entry,
  input  logic [15:0]   copy_odd_entry,
  input  logic [1:0]    copy_bad,

  output logic          error
);

  localparam logic [1:0] ITEM_ROOT = 2'd0;
  localparam logic [1:0] ITEM_ATTACH = 2'd1;
  localparam logic [1:0] ITEM_CHASE = 2'd2;
  localparam logic [2:0] CHASE_IDLE = 3'd0;
  localparam logic [2:0] CHASE_WAIT = 3'd1;
  localparam logic [2:0] CHASE_EVALUATE = 3'd2;
  localparam logic [2:0] CHASE_COMPRESS = 3'd3;
  localparam logic [2:0] CHASE_UNION = 3'd4;
  localparam logic [2:0] CHASE_WALK_WAIT = 3'd5;
  localparam logic [2:0] CHASE_WALK_EVALUATE = 3'd6;
  localparam logic [4:0] OWN_LANE = 5'd18;

  typedef struct packed {
    logic [1:0] kind;
    logic [8:0] index;
    logic       query_only;
    logic [8:0] parent;
  } item_t;

  // phase and search requests
  logic        active;
  logic [9:0]  next_request;
  logic [2:0]  outstanding;
  logic        finished;

  // current detection
  logic        started;
  logic        beginning;
  logic        present;
  logic        pristine;
  logic [18:0] pending;
  logic [18:0] pending_now;
  logic [17:0] defer;
  logic [17:0] defer_now;
  logic [8:0]  root;
  logic        root_query_only;
  logic        root_valid;
  logic [8:0]  root_now;
  logic        root_query_only_now;
  logic        root_valid_now;
  logic        known_seen;
  logic        known_seen_now;
  logic [8:0]  lowest;
  logic        lowest_valid;
  logic [8:0]  lowest_now;
  logic        lowest_valid_now;
  logic [8:0]  own_attached;
  logic        own_attached_valid;
  logic [8:0]  own_attached_now;
  logic        own_attached_valid_now;
  logic [8:0]  lowest_eval;
  logic [2:0]  lowest_candidate;
  logic        lowest_valid_eval;
  logic [8:0]  own_attached_eval;
  logic        own_attached_valid_eval;

  // root of the previous core detection
  logic [8:0]  known;
  logic        known_query_only;
  logic        known_valid;
  logic [8:0]  touched;
  logic        touched_valid;

  // batches of three reads: issued last cycle, and returning now
  logic [2:0]  batch1_valid;
  logic [1:0]  batch1_reads;
  logic [1:0]  batch2_reads;
  logic [4:0]  batch1_lane [3];
  logic [8:0]  batch1_index [3];
  logic [2:0]  batch2_valid;
  logic [4:0]  batch2_lane [3];
  logic [8:0]  batch2_index [3];
  logic [2:0]  issue_valid;
  logic [4:0]  issue_lane [3];
  logic [8:0]  issue_index [3];
  logic [18:0] issued;

  // returned entries
  logic [15:0] returned [3];
  logic [2:0]  returned_bad;
  logic [2:0]  push_valid;
  item_t       push_item [3];
  logic [17:0] activate;
  logic [2:0]  lane_error;

  // queued items
  item_t       items [6];
  logic [2:0]  item_count;
  logic [2:0]  item_head;
  logic [2:0]  item_tail;
  item_t       item;
  logic [2:0]  chase_state;
  logic [8:0]  chase_start;
  logic        chase_start_query_only;
  logic [8:0]  chase_at;
  logic [8:0]  chase_root;
  logic        chase_root_query_only;
  logic [8:0]  chase_first;
  logic [8:0]  chase_stop;
  logic        chase_many;

  logic        busy;
  logic        in_flight;
  logic        evaluated;
  logic        do_item;
  logic        do_issue;
  logic        do_final;
  logic        item_pop;
  logic        write;
  logic [8:0]  write_addr;
  logic [15:0] write_entry;
  logic        stage_write;
  logic [8:0]  stage_addr;
  logic [15:0] stage_entry;
  logic        item_stall;
  logic        read;
  logic [8:0]  read_addr;
  logic        chase_error;
  logic        chase_bad;
  logic        chase_known;
  logic        chase_known_seen;

  // union with the running root
  logic        union_request;
  logic [8:0]  union_with;
  logic        union_with_query_only;
  logic        union_write;
  logic [8:0]  union_addr;
  logic [15:0] union_entry;
  logic [8:0]  union_root;
  logic        union_root_query_only;
  logic        union_root_valid;
  logic        union_unlinks_known;

  logic [8:0]  final_target;
  logic        final_target_valid;
  logic        final_join;
  logic        final_known_lower;
  logic [8:0]  final_addr;
  logic [15:0] final_entry;
  logic [8:0]  final_root;
  logic        final_root_query_only;
  logic        final_root_valid;
  logic        wrote;
  logic [8:0]  wrote_addr;
  logic [8:0]  wrote_above;

  function automatic logic [15:0] make_entry(input logic [8:0] parent, input logic core,
                                             input logic query_only, input logic attached);
    logic [14:0] fields;
    fields = {2'b00, 1'b0, attached, query_only, core, parent};
    return {^fields, fields};
  endfunction

  function automatic logic [8:0] lane_index(input logic [4:0] lane, input logic [161:0] neighbor,
                                            input logic [8:0] own);
    return (lane == OWN_LANE) ? own : neighbor[9 * lane +: 9];
  endfunction

  // each lane tests the lanes below it with its own OR tree, not a ripple chain
  function automatic logic [18:0] lowest_bit(input logic [18:0] mask);
    logic [18:0] first;
    for (int lane = 0; lane < 19; lane++) begin
      first[lane] = mask[lane] && !(|(mask & ((19'd1 << lane) - 19'd1)));
    end
    return first;
  endfunction

  function automatic logic [4:0] bit_number(input logic [18:0] onehot);
    logic [4:0] number;
    number = 5'd0;
    for (int lane = 0; lane < 19; lane++) begin
      number = number | (onehot[lane] ? 5'(lane) : 5'd0);
    end
    return number;
  endfunction

  function automatic logic [8:0] selected_index(input logic [18:0] onehot, input logic [161:0] neighbor,
                                                input logic [8:0] own);
    logic [8:0] index;
    index = onehot[18] ? own : 9'd0;
    for (int lane = 0; lane < 18; lane++) begin
      index = index | (onehot[lane] ? neighbor[9 * lane +: 9] : 9'd0);
    end
    return index;
  endfunction

  function automatic logic [2:0] wrap6(input logic [2:0] pointer, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, pointer} + {1'b0, step};
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  // search requests, four results at most in the queue or in the pipeline
  assign search_valid = active && next_request < det_count && (3'(queue_count) + outstanding) < 3'd4;
  assign search_index = next_request[8:0];
  assign finished = active && next_request >= det_count && outstanding == 3'd0
                 && (queue_count == 3'd0 || (queue_count == 3'd1 && queue_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_request <= 10'd0;
      outstanding <= 3'd0;
      label_done <= 1'b0;
    end else begin
      outstanding <= outstanding + 3'(search_valid) - 3'(result_valid);
      label_done <= finished;
      if (label_start) begin
        active <= 1'b1;
        next_request <= 10'd0;
      end else if (finished) begin
        active <= 1'b0;
      end else if (search_valid) begin
        next_request <= next_request + 10'd1;
      end
    end
  end

  // the detection at the head of the queue, on its first cycle or later
  assign beginning = !started && queue_count != 3'd0;
  assign present = started || beginning;
  assign pristine = !(touched_valid && head_index <= touched);
  assign pending_now = started ? pending : {!pristine, head_select};
  assign defer_now = started ? defer : head_defer;
  assign root_now = started ? root : head_index;
  assign root_query_only_now = started ? root_query_only : head_query_only;
  assign root_valid_now = started ? root_valid : (head_core && pristine);
  assign lowest_now = lowest;
  assign lowest_valid_now = started && lowest_valid;
  assign own_attached_now = own_attached;
  assign own_attached_valid_now = started && own_attached_valid;

  // returned entries
  assign returned[0] = copy_even_entry;
  assign returned[1] = copy_odd_entry;
  assign returned[2] = table_rdata;
  assign returned_bad = {1'b0, copy_bad[1], copy_bad[0]};

  always_comb begin
    activate = 18'd0;
    known_seen_now = started && known_seen;
    lowest_candidate = 3'd0;
    own_attached_eval = own_attached_now;
    own_attached_valid_eval = own_attached_valid_now;
    for (int lane = 0; lane < 3; lane++) begin
      logic [15:0] value;
      logic [8:0]  index;
      logic [8:0]  parent;
      logic        bad;
      logic        root_found;
      logic        found_root;
      logic        found_known;
      logic        found_query_only;
      logic        parent_root;
      logic        parent_known;
      logic        index_root;
      logic        index_known;
      value = returned[lane];
      index = batch2_index[lane];
      parent = value[8:0];
      bad = returned_bad[lane] || ^value;

      // compares made beside the parity check, not after the found index is chosen
      parent_root = root_valid && parent == root;
      parent_known = known_valid && parent == known;
      index_root = root_valid && index == root;
      index_known = known_valid && index == known;

      push_valid[lane] = 1'b0;
      push_item[lane] = '{kind: ITEM_ROOT, index: index, query_only: value[10], parent: parent};
      lane_error[lane] = 1'b0;
      root_found = 1'b0;
      found_root = index_root;
      found_known = index_known;
      found_query_only = value[10];
      if (batch2_valid[lane]) begin
        if (bad) begin
          lane_error[lane] = 1'b1;
          root_found = head_core;
          found_query_only = 1'b0;
        end else if (!head_core) begin
          if (batch2_lane[lane] == OWN_LANE) begin
            own_attached_eval = parent;
            own_attached_valid_eval = value[11];
          end else if (value[9]) begin
            lowest_candidate[lane] = 1'b1;
          end
        end else if (batch2_lane[lane] == OWN_LANE || value[9]) begin
          if (parent == index) begin
            root_found = 1'b1;
          end else if (parent_root || parent_known) begin
            root_found = 1'b1;
            found_root = parent_root;
            found_known = parent_known;
            push_item[lane].index = parent;
            found_query_only = 1'b0;
          end else if (parent > index) begin
            lane_error[lane] = 1'b1;
            root_found = 1'b1;
          end else begin
            push_valid[lane] = 1'b1;
            push_item[lane].kind = ITEM_CHASE;
          end
        end else begin
          if (batch2_lane[lane] != OWN_LANE && defer_now[batch2_lane[lane] ^ 5'd1]) begin
            activate[batch2_lane[lane] ^ 5'd1] = 1'b1;
          end
          if (head_query_only && (!value[11] || head_index < parent)) begin
            push_valid[lane] = 1'b1;
            push_item[lane].kind = ITEM_ATTACH;
          end
        end
        if (root_found) begin
          if (found_root) begin
            push_valid[lane] = 1'b0;
          end else if (found_known) begin
            known_seen_now = 1'b1;
          end else begin
            push_valid[lane] = 1'b1;
            push_item[lane].kind = ITEM_ROOT;
            push_item[lane].query_only = found_query_only;
          end
        end
      end
    end
  end

  // lowest core neighbour, all pairs compared at once instead of lane after lane
  always_comb begin
    logic [8:0] value [4];
    logic [3:0] valid;
    logic [3:0] wins;
    for (int lane = 0; lane < 3; lane++) begin
      value[lane] = batch2_index[lane];
    end
    value[3] = lowest_now;
    valid = {lowest_valid_now, lowest_candidate};
    for (int first = 0; first < 4; first++) begin
      wins[first] = valid[first];
      for (int second = 0; second < 4; second++) begin
        if (second < first && valid[second] && value[second] <= value[first]) begin
          wins[first] = 1'b0;
        end
        if (second > first && valid[second] && value[second] < value[first]) begin
          wins[first] = 1'b0;
        end
      end
    end
    lowest_valid_eval = valid != 4'd0;
    lowest_eval = valid == 4'd0 ? lowest_now : 9'd0;
    for (int first = 0; first < 4; first++) begin
      lowest_eval = lowest_eval | (wins[first] ? value[first] : 9'd0);
    end
  end

  // what the engine does this cycle
  assign busy = item_count != 3'd0 || chase_state != CHASE_IDLE;
  assign in_flight = |batch1_valid;
  assign evaluated = |batch2_valid;
  assign item_stall = stage_write && chase_state == CHASE_IDLE && item.kind == ITEM_CHASE;
  assign do_item = started && busy && !in_flight && !item_stall;
  assign do_issue = present && !busy && pending_now != 19'd0 && !stage_write
                 && (3'(batch1_reads) + 3'(batch2_reads)) <= 3'd3;
  assign do_final = present && !busy && pending_now == 19'd0 && !in_flight && push_valid == 3'd0
                 && activate == 18'd0 && (head_core || !evaluated);
  assign queue_pop = do_final;

  // three reads: lowest even entry, lowest odd entry, lowest other entry
  always_comb begin
    logic [18:0] parity_mask;
    logic [18:0] even_bit;
    logic [18:0] odd_bit;
    logic [18:0] rest_bit;
    for (int lane = 0; lane < 19; lane++) begin
      parity_mask[lane] = lane_index(5'(lane), head_neighbor, head_index) % 2 == 1;
    end
    even_bit = lowest_bit(pending_now & ~parity_mask);
    odd_bit = lowest_bit(pending_now & parity_mask);

    // the third read is the lowest entry left, the lower of the two second entries
    rest_bit = lowest_bit(pending_now & ~even_bit & ~odd_bit);

    issue_valid = do_issue ? {(pending_now & ~even_bit & ~odd_bit) != 19'd0,
                              (pending_now & parity_mask) != 19'd0,
                              (pending_now & ~parity_mask) != 19'd0} : 3'd0;
    issue_lane[0] = bit_number(even_bit);
    issue_lane[1] = bit_number(odd_bit);
    issue_lane[2] = bit_number(rest_bit);
    issue_index[0] = selected_index(even_bit, head_neighbor, head_index);
    issue_index[1] = selected_index(odd_bit, head_neighbor, head_index);
    issue_index[2] = selected_index(rest_bit, head_neighbor, head_index);
    issued = do_issue ? (even_bit | odd_bit | rest_bit) : 19'd0;
  end

  assign copy_even_ce = issue_valid[0];
  assign copy_even_addr = issue_index[0][8:1];
  assign copy_odd_ce = issue_valid[1];
  assign copy_odd_addr = issue_index[1][8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch1_valid <= 3'd0;
      batch2_valid <= 3'd0;
      batch1_reads <= 2'd0;
      batch2_reads <= 2'd0;
    end else begin
      batch1_valid <= issue_valid;
      batch2_valid <= batch1_valid;
      batch1_reads <= 2'(issue_valid[0]) + 2'(issue_valid[1]) + 2'(issue_valid[2]);
      batch2_reads <= batch1_reads;
    end
  end

  always_ff @(posedge clk) begin
    batch1_lane <= issue_lane;
    batch1_index <= issue_index;
    batch2_lane <= batch1_lane;
    batch2_index <= batch1_index;
  end

  // union of the running root with another root
  always_comb begin
    union_write = 1'b0;
    union_addr = root_now;
    union_entry = make_entry(union_with, 1'b1, root_query_only_now, 1'b0);
    union_root = root_now;
    union_root_query_only = root_query_only_now;
    union_root_valid = root_valid_now;
    union_unlinks_known = 1'b0;
    if (union_request) begin
      if (!root_valid_now) begin
        union_root = union_with;
        union_root_query_only = union_with_query_only;
        union_root_valid = 1'b1;
      end else if (union_with < root_now) begin
        union_write = 1'b1;
        union_unlinks_known = known_valid && known == root_now;
        union_root = union_with;
        union_root_query_only = union_with_query_only;
      end else if (union_with != root_now) begin
        union_write = 1'b1;
        union_addr = union_with;
        union_entry = make_entry(root_now, 1'b1, union_with_query_only, 1'b0);
        union_unlinks_known = known_valid && known == union_with;
      end
    end
  end

  // the last join with K only needs registers, apart from the enable
  assign final_join = known_seen_now && known_valid && !(root_valid_now && known == root_now);
  assign final_known_lower = known < root_now;
  assign final_addr = final_known_lower ? root_now : known;
  assign final_entry = final_known_lower ? make_entry(known, 1'b1, root_query_only_now, 1'b0)
                                         : make_entry(root_now, 1'b1, known_query_only, 1'b0);
  assign final_root_valid = root_valid_now || final_join;
  assign final_root = (final_join && (!root_valid_now || final_known_lower)) ? known : root_now;
  assign final_root_query_only = (final_join && (!root_valid_now || final_known_lower)) ? known_query_only
                                                                                        : root_query_only_now;

  // queued items, finds, final write
  assign item = items[item_head];
  assign chase_bad = ^table_rdata;
  assign chase_known = (root_valid && table_rdata[8:0] == root) || (known_valid && table_rdata[8:0] == known);
  assign chase_known_seen = do_item && chase_state == CHASE_UNION && !(root_valid && chase_root == root)
                         && known_valid && chase_root == known;
  assign final_target_valid = lowest_valid_now || own_attached_valid_now;
  assign final_target = (own_attached_valid_now && (!lowest_valid_now || own_attached_now < lowest_now))
                      ? own_attached_now : lowest_now;

  always_comb begin
    union_request = 1'b0;
    union_with = item.index;
    union_with_query_only = item.query_only;
    write = 1'b0;
    write_addr = union_addr;
    write_entry = union_entry;
    read = 1'b0;
    read_addr = item.parent;
    item_pop = 1'b0;
    chase_error = 1'b0;
    if (do_item) begin
      case (chase_state)
        CHASE_IDLE: begin
          if (item.kind == ITEM_ROOT) begin
            union_request = 1'b1;
            write = union_write;
            item_pop = 1'b1;
          end else if (item.kind == ITEM_ATTACH) begin
            write = 1'b1;
            write_addr = item.index;
            write_entry = make_entry(head_index, 1'b0, item.query_only, 1'b1);
            item_pop = 1'b1;
          end else begin
            read = 1'b1;
          end
        end
        CHASE_EVALUATE: begin
          if (!chase_bad && !chase_known && table_rdata[8:0] < chase_at) begin
            read = 1'b1;
            read_addr = table_rdata[8:0];
          end
          chase_error = chase_bad || (!chase_known && table_rdata[8:0] > chase_at);
        end
        CHASE_COMPRESS: begin
          write = 1'b1;
          write_addr = chase_start;
          write_entry = make_entry(chase_root, 1'b1, chase_start_query_only, 1'b0);
          read = chase_many;
          read_addr = chase_first;
        end
        CHASE_WALK_EVALUATE: begin
          write = 1'b1;
          write_addr = chase_at;
          write_entry = make_entry(chase_root, 1'b1, table_rdata[10], 1'b0);
          read = table_rdata[8:0] != chase_stop;
          read_addr = table_rdata[8:0];
        end
        CHASE_UNION: begin
          item_pop = 1'b1;
          if (!(root_valid && chase_root == root) && !(known_valid && chase_root == known)) begin
            union_request = 1'b1;
            union_with = chase_root;
            union_with_query_only = chase_root_query_only;
            write = union_write;
          end
        end
        default: begin
        end
      endcase
    end else if (do_final) begin
      if (head_core) begin
        write = final_join && root_valid_now;
        write_addr = final_addr;
        write_entry = final_entry;
      end else begin
        write = final_target_valid && !(own_attached_valid_now && own_attached_now == final_target);
        write_addr = head_index;
        write_entry = make_entry(final_target, 1'b0, head_query_only, 1'b1);
      end
    end
  end

  // write stage
  // The decision above is too deep to reach the memories in the same cycle. The
  // port is free in the next cycle because do_issue and a chase read wait for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      stage_addr <= write_addr;
      stage_entry <= write_entry;
    end
  end

  assign table_ce = stage_write || read || issue_valid[2];
  assign table_we = stage_write;
  assign table_addr = stage_write ? stage_addr : (read ? read_addr : issue_index[2]);
  assign table_write_addr = stage_addr;
  assign table_entry = stage_entry;
  assign error = |lane_error || chase_error;

  // engine state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      wrote <= 1'b0;
      known_valid <= 1'b0;
      touched_valid <= 1'b0;
      item_count <= 3'd0;
      item_head <= 3'd0;
      item_tail <= 3'd0;
      chase_state <= CHASE_IDLE;
    end else begin
      if (label_start) begin
        known_valid <= 1'b0;
        touched_valid <= 1'b0;
      end else begin
        if (wrote && wrote_addr > wrote_above) begin
          touched_valid <= 1'b1;
        end
        if (do_final && head_core) begin
          known_valid <= final_root_valid;
        end else if (union_unlinks_known && union_write && union_request) begin
          known_valid <= 1'b0;
        end
      end
      started <= present && !do_final;
      wrote <= write;
      item_count <= item_count + 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]) - 3'(item_pop);
      item_tail <= wrap6(item_tail, 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]));
      if (item_pop) begin
        item_head <= wrap6(item_head, 3'd1);
      end
      if (do_item) begin
        case (chase_state)
          CHASE_IDLE: begin
            if (item.kind == ITEM_CHASE) begin
              chase_state <= CHASE_WAIT;
            end
          end
          CHASE_WAIT: begin
            chase_state <= CHASE_EVALUATE;
          end
          CHASE_EVALUATE: begin
            chase_state <= read ? CHASE_WAIT : CHASE_COMPRESS;
          end
          CHASE_COMPRESS: begin
            chase_state <= chase_many ? CHASE_WALK_WAIT : CHASE_UNION;
          end
          CHASE_WALK_WAIT: begin
            chase_state <= CHASE_WALK_EVALUATE;
          end
          CHASE_WALK_EVALUATE: begin
            chase_state <= read ? CHASE_WALK_WAIT : CHASE_UNION;
          end
          default: begin
            chase_state <= CHASE_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    // pushes land behind the tail in lane order
    if (push_valid[0]) begin
      items[item_tail] <= push_item[0];
    end
    if (push_valid[1]) begin
      items[wrap6(item_tail, 3'(push_valid[0]))] <= push_item[1];
    end
    if (push_valid[2]) begin
      items[wrap6(item_tail, 3'(push_valid[0]) + 3'(push_valid[1]))] <= push_item[2];
    end

    // a write above the current index comes from an item, and a final cycle always
    // follows it, so updating the mark one cycle late is still in time for the next detection
    wrote_addr <= write_addr;
    wrote_above <= head_index;
    if (wrote && wrote_addr > wrote_above && (!touched_valid || wrote_addr > touched)) begin
      touched <= wrote_addr;
    end

    pending <= (pending_now & ~issued) | {1'b0, activate};
    defer <= defer_now & ~activate;
    known_seen <= known_seen_now || chase_known_seen;
    lowest <= lowest_eval;
    lowest_valid <= lowest_valid_eval;
    own_attached <= own_attached_eval;
    own_attached_valid <= own_attached_valid_eval;
    root <= union_root;
    root_query_only <= union_root_query_only;
    root_valid <= union_root_valid;
    if (do_final) begin
      known_seen <= 1'b0;
      lowest_valid <= 1'b0;
      own_attached_valid <= 1'b0;
    end
    if (do_final && head_core) begin
      known <= final_root;
      known_query_only <= final_root_query_only;
    end

    if (do_item && chase_state == CHASE_IDLE) begin
      chase_start <= item.index;
      chase_start_query_only <= item.query_only;
      chase_at <= item.parent;
      chase_first <= item.parent;
      chase_many <= 1'b0;
    end
    if (do_item && chase_state == CHASE_EVALUATE) begin
      chase_stop <= chase_at;
      chase_many <= chase_many || read;
    end
    if (do_item && chase_state == CHASE_COMPRESS) begin
      chase_at <= chase_first;
    end
    if (do_item && chase_state == CHASE_WALK_EVALUATE) begin
      chase_at <= table_rdata[8:0];
    end
    if (do_item && chase_state == CHASE_EVALUATE) begin
      chase_at <= table_rdata[8:0];
      chase_root <= table_rdata[8:0];
      chase_root_query_only <= 1'b0;
      if (chase_bad) begin
        chase_root <= chase_at;
      end else if (table_rdata[8:0] == chase_at || (!chase_known && table_rdata[8:0] > chase_at)) begin
        chase_root <= chase_at;
        chase_root_query_only <= table_rdata[10];
      end
    end
  end

endmodule
