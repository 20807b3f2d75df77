// Send queue of scheduled packets, their half-word reads and the plan of their segments.
module llx_txbuf_send
  import llx_pkg::*;
  import llx_txbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   read_slot,
  input  logic [LANES-1:0][7:0]  cfg_region_base,
  input  logic [LANES-1:0][8:0]  cfg_region_rows,

  // SCHEDULER
  input  logic                   sched_fire,
  input  packet_t                sched_packet,
  output logic                   sched_ready,

  // READS, IN THE READ SLOT
  input  logic [1:0]             pool_room,
  output logic [1:0]             read_issue,
  output logic [1:0][7:0]        read_row,

  // SEGMENTS
  input  logic [2:0]             segment_space,
  output logic [1:0]             plan_push,
  output segment_t [1:0]         plan_segment
);

  localparam int INDEX = $clog2(SEND_DEPTH);

  function automatic logic [7:0] row_next(input logic [7:0] row, input logic [8:0] rows);
    return (9'(row) + 9'd1 == rows) ? 8'd0 : row + 8'd1;
  endfunction

  // SEND QUEUE
  // An entry stays until both the walk of its reads and the plan of its segments have passed it.
  packet_t [SEND_DEPTH-1:0] queue;
  logic [INDEX:0]           tail;
  logic [INDEX:0]           walk;
  logic [INDEX:0]           plan;
  logic [1:0]               plan_advance;
  logic                     walk_advance;

  always_ff @(posedge clk) begin
    if (sched_fire) begin
      queue[tail[INDEX-1:0]] <= sched_packet;
    end
  end

  // The ready flag counts the entries as they are before this cycle's walk and plan, since
  // these only free entries; a late decision of the plan so stays off its path.
  always_ff @(posedge clk) begin
    logic [INDEX:0] walk_next;
    logic [INDEX:0] plan_next;
    logic [INDEX:0] tail_next;
    logic [INDEX:0] behind_walk;
    logic [INDEX:0] behind_plan;
    walk_next = walk + (INDEX+1)'(walk_advance);
    plan_next = plan + (INDEX+1)'(plan_advance);
    tail_next = tail + (INDEX+1)'(sched_fire);
    behind_walk = tail_next - walk;
    behind_plan = tail_next - plan;
    if (rst) begin
      tail <= '0;
      walk <= '0;
      plan <= '0;
      sched_ready <= 1'b0;
    end else begin
      tail <= tail_next;
      walk <= walk_next;
      plan <= plan_next;
      sched_ready <= behind_walk < (INDEX+1)'(SEND_DEPTH) && behind_plan < (INDEX+1)'(SEND_DEPTH);
    end
  end

  // WALK
  // The walk lists the half-words of each packet that are not in its lane register, up to two
  // a cycle (one of each half), and queues them by bank.
  logic                 walk_active;
  logic [2:0]           walk_lane;
  logic                 walk_half;
  logic [7:0]           walk_row;
  logic [6:0]           walk_left;
  packet_t              walk_entry;
  logic                 walk_open;
  logic                 source_valid;
  logic [2:0]           source_lane;
  logic                 source_half;
  logic [7:0]           source_row;
  logic [6:0]           source_left;
  logic [1:0]           request_room;
  logic [1:0]           push;
  logic [1:0]           push_bank;
  logic [1:0][10:0]     push_request;
  logic [6:0]           left_after;

  always_comb begin
    walk_entry = queue[walk[INDEX-1:0]];
    walk_open = walk != tail;

    source_valid = walk_active;
    source_lane = walk_lane;
    source_half = walk_half;
    source_row = walk_row;
    source_left = walk_left;
    if (!walk_active) begin
      source_valid = walk_open && walk_entry.reads != 7'd0;
      source_lane = walk_entry.lane;
      source_half = walk_entry.start[4] ^ walk_entry.from_lane;
      source_row = walk_entry.start_row;
      if (walk_entry.from_lane && walk_entry.start[4]) begin
        source_row = row_next(walk_entry.start_row, cfg_region_rows[walk_entry.lane]);
      end
      source_left = walk_entry.reads;
    end

    // Half-words of a lane alternate between the banks, and odd lanes store their first
    // half in bank 1.
    push_bank[0] = source_half ^ source_lane[0];
    push_bank[1] = ~push_bank[0];
    push_request[0] = {source_lane, source_row};
    push_request[1] = {source_lane, source_half ? row_next(source_row, cfg_region_rows[source_lane]) : source_row};
    push[0] = source_valid && request_room[push_bank[0]];
    push[1] = push[0] && source_left >= 7'd2 && request_room[push_bank[1]];
    left_after = source_left - 7'(push[0]) - 7'(push[1]);

    walk_advance = walk_open && ((!walk_active && (walk_entry.drop || walk_entry.reads == 7'd0))
                                 || (source_valid && push[0] && left_after == 7'd0));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
    end else if (push[0]) begin
      walk_active <= left_after != 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push[0]) begin
      walk_lane <= source_lane;
      walk_left <= left_after;
      if (push[1]) begin
        walk_half <= source_half;
        walk_row <= row_next(source_row, cfg_region_rows[source_lane]);
      end else begin
        walk_half <= ~source_half;
        walk_row <= push_request[1][7:0];
      end
    end
  end

  // REQUESTS BY BANK
  localparam int REQUEST_INDEX = $clog2(REQUEST_DEPTH);

  logic [1:0][REQUEST_DEPTH-1:0][10:0]  request;
  logic [1:0][REQUEST_INDEX:0]          request_count;
  logic [1:0][REQUEST_INDEX-1:0]        request_read;
  logic [1:0]                          issue;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      request_room[bank] = request_count[bank] < (REQUEST_INDEX+1)'(REQUEST_DEPTH);
      issue[bank] = read_slot && request_count[bank] != '0 && pool_room[bank];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (push[slot] && push_bank[slot] == bank[0]) begin
          request[bank][REQUEST_INDEX'(request_read[bank] + request_count[bank][REQUEST_INDEX-1:0])] <= push_request[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        request_read[bank] <= '0;
        request_count[bank] <= '0;
      end else begin
        logic pushed;
        pushed = (push[0] && push_bank[0] == bank[0]) || (push[1] && push_bank[1] == bank[0]);
        request_read[bank] <= request_read[bank] + REQUEST_INDEX'(issue[bank]);
        request_count[bank] <= request_count[bank] + (REQUEST_INDEX+1)'(pushed) - (REQUEST_INDEX+1)'(issue[bank]);
      end
    end
  end

  // READ ISSUE
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [10:0] head;
      head = request[bank][request_read[bank]];
      read_issue[bank] = issue[bank];
      read_row[bank] = cfg_region_base[head[10:8]] + head[7:0];
    end
  end

  // PLAN
  // The plan cuts the queued packets into segments of one half-word each, in the send order.
  // A segment runs on into the next packet when that packet follows in its lane, so a lane
  // streams at 16 granules a cycle. A second segment in the same cycle is only the next
  // half-word of a packet whose first segment came from its lane register.
  packet_t        first;
  packet_t        second;
  logic           first_open;
  logic           second_open;
  logic           head_started;
  logic [10:0]    head_left;
  logic [4:0]     head_position;
  logic           last_full;
  logic [10:0]    left;
  logic [4:0]     position;
  logic           lane_kind;
  logic [4:0]     to_end;
  logic           continues;
  logic           reaches_end;
  logic [4:0]     joined;
  logic [4:0]     length;
  logic           first_done;
  logic [4:0]     second_part;
  logic           second_done;
  logic [10:0]    left_second;
  logic           plan_second;
  logic [4:0]     second_length;
  logic           second_segment_done;
  segment_t       segment_one;
  segment_t       segment_two;
  logic           plan_one;

  always_comb begin
    first = queue[plan[INDEX-1:0]];
    second = queue[INDEX'(plan[INDEX-1:0] + INDEX'(1))];
    first_open = plan != tail;
    second_open = first_open && (plan + (INDEX+1)'(1)) != tail;

    left = head_started ? head_left : first.length;
    position = head_started ? head_position : first.start[4:0];
    lane_kind = !head_started && first.from_lane;
    to_end = 5'd16 - 5'(position[3:0]);
    continues = second_open && second.follows;
    reaches_end = left >= 11'(to_end);

    // granules of the segment when the first packet ends inside this half-word
    joined = to_end;
    if (second.length < 11'(to_end) - 11'(left)) begin
      joined = 5'(left) + 5'(second.length);
    end

    length = to_end;
    if (!reaches_end) begin
      length = continues ? joined : 5'(left);
    end
    first_done = left <= 11'(length);
    second_part = (continues && !reaches_end) ? length - 5'(left) : 5'd0;
    second_done = continues && !reaches_end && 11'(second_part) == second.length;

    segment_one = '0;
    segment_one.fresh = !lane_kind;
    segment_one.lane = first.lane;
    segment_one.half = position[4];
    segment_one.offset = position[3:0];
    segment_one.length = first.drop ? 5'd0 : length;
    segment_one.joins = !lane_kind && last_full && (head_started || first.follows);
    segment_one.copy = !lane_kind && length < to_end;
    segment_one.free = first.drop || first_done;
    segment_one.free_row = second_done ? second.end_row : first.end_row;
    if (!head_started) begin
      segment_one.starts[position[3:0]] = 1'b1;
    end
    if (first_done) begin
      segment_one.ends[4'(position[3:0] + 4'(left) - 4'd1)] = 1'b1;
    end
    if (second_part != 5'd0) begin
      segment_one.starts[4'(position[3:0] + 4'(left))] = 1'b1;
    end
    if (second_done) begin
      segment_one.ends[4'(position[3:0] + 4'(left) + 4'(second.length) - 4'd1)] = 1'b1;
    end
    if (first.drop) begin
      segment_one.fresh = 1'b0;
      segment_one.copy = 1'b0;
      segment_one.starts = '0;
      segment_one.ends = '0;
    end

    // the packet's next half-word, after its part in the lane register
    left_second = left - 11'(to_end);
    second_length = (left_second >= 11'd16) ? 5'd16 : 5'(left_second);
    second_segment_done = left_second <= 11'd16;
    segment_two = '0;
    segment_two.fresh = 1'b1;
    segment_two.lane = first.lane;
    segment_two.half = ~position[4];
    segment_two.offset = 4'd0;
    segment_two.length = second_length;
    segment_two.copy = left_second < 11'd16;
    segment_two.free = second_segment_done;
    segment_two.free_row = first.end_row;
    if (second_segment_done) begin
      segment_two.ends[4'(left_second - 11'd1)] = 1'b1;
    end

    plan_one = first_open && segment_space != 3'd0;
    plan_second = plan_one && !first.drop && lane_kind && left > 11'(to_end) && segment_space >= 3'd2;

    plan_push[0] = plan_one;
    plan_push[1] = plan_second;
    plan_segment[0] = segment_one;
    plan_segment[1] = segment_two;

    plan_advance = '0;
    if (plan_one) begin
      if (first.drop) begin
        plan_advance = 2'd1;
      end else if (plan_second) begin
        plan_advance = 2'(second_segment_done);
      end else if (first_done) begin
        plan_advance = second_done ? 2'd2 : 2'd1;
      end
    end
  end

  // A fresh segment that reaches the end of its half-word may be joined by the next one, when
  // that one continues its packet or starts the packet that follows in the lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_started <= 1'b0;
      last_full <= 1'b0;
    end else if (plan_one) begin
      if (first.drop) begin
        head_started <= 1'b0;
        last_full <= 1'b0;
      end else if (plan_second) begin
        head_started <= !second_segment_done;
        last_full <= second_length == 5'd16;
      end else begin
        head_started <= !first_done || (second_part != 5'd0 && !second_done);
        last_full <= !lane_kind && length == to_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_one) begin
      if (plan_second) begin
        head_left <= left_second - 11'd16;
        head_position <= {position[4], 4'd0};
      end else if (first_done) begin
        head_left <= second.length - 11'(second_part);
        head_position <= {~position[4], 4'd0};
      end else begin
        head_left <= left - 11'(length);
        head_position <= {~position[4], 4'd0};
      end
    end
  end

endmodule
