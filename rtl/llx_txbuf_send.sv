// Send queue of handed-over packets, their quarter reads and the packet windows of each take.
module llx_txbuf_send
  import llx_pkg::*;
  import llx_txbuf_pkg::*;
#(
  parameter int CRC_SLOTS = 1,
  localparam int POOL_DEPTH = pool_depth(CRC_SLOTS),
  localparam int ENTRY_BITS = $clog2(POOL_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   read_slot,
  input  logic [LANES-1:0][7:0]  cfg_region_base,
  input  logic [LANES-1:0][8:0]  cfg_region_rows,

  // HAND-OVER
  input  logic                   sched_push,
  input  packet_t                sched_packet,
  input  logic                   sched_pair,    // sched_second is pushed behind sched_packet
  input  packet_t                sched_second,
  output logic                   sched_ready,

  // QUARTER READS, IN THE READ SLOT
  output logic [7:0]             read_issue,
  output logic [7:0][7:0]        read_row,

  // POOL CONTROL
  output logic [7:0]             capture,
  output logic [7:0][ENTRY_BITS-1:0] capture_entry,
  output logic [7:0][POOL_DEPTH-1:0] head_entry,

  // WINDOWS OF THIS TAKE: the head packet (0) and the one after it (1)
  input  logic [3:0]             stream_first,
  input  logic [4:0]             stream_second,
  output logic [1:0][2:0]        window_lane,
  output logic [1:0][3:0]        window_slot,
  output logic [1:0]             window_half,
  output logic [1:0][3:0]        window_shift,
  output logic [7:0]             window_rank,
  output logic [1:0]             window_rest,
  output logic                   copy_valid,
  output logic [1:0]             copy_quarter,
  output logic [3:1]             copy_beyond,

  // THIRD WINDOW, WITH TWO OR THREE CRC SLOTS: the packet after the second
  input  logic [4:0]             stream_third,
  output logic [2:0]             third_lane,
  output logic [3:0]             third_slot,
  output logic                   third_half,
  output logic [3:0]             third_shift,
  output logic [7:0][1:0]        third_rank,
  output logic                   third_rest,
  output logic                   copy_second_valid,
  output logic [1:0]             copy_second_quarter,

  // TAKE
  output logic [5:0]             stream_count,
  output logic [6:0]             stream_ahead,
  input  logic [4:0]             stream_take,

  // PACKETS TAKEN WHOLE, ONE CYCLE LATE
  output logic [1:0]             done_valid,
  output logic [1:0][2:0]        done_lane,
  output logic [1:0][9:0]        done_row
);

  localparam int SEND_PLACES = (CRC_SLOTS == 1) ? SEND_DEPTH : SEND_DEPTH_PAIRS;
  localparam int INDEX = $clog2(SEND_PLACES);
  localparam int HELD = $clog2(POOL_DEPTH + 1);
  localparam int WINDOWS = (CRC_SLOTS == 1) ? 2 : 3;   // packets with stored granules in a take
  localparam bit PAIRS = CRC_SLOTS > 1;                // two packets can be pushed in a cycle

  // REGION ENDS
  // The last two rows of each region are kept in registers, so that a row step of the walk is
  // a compare with a flip-flop. The regions are static during traffic. A region may run past
  // row 255 and go on at row 0, so the ends are kept modulo 256, as the write row is.
  logic [LANES-1:0][7:0] region_last;
  logic [LANES-1:0][7:0] region_before_last;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      region_last[lane] <= cfg_region_base[lane] + 8'(cfg_region_rows[lane] - 9'd1);
      region_before_last[lane] <= cfg_region_base[lane] + 8'(cfg_region_rows[lane] - 9'd2);
    end
  end

  function automatic logic [7:0] row_after(input logic [7:0] row, input logic [2:0] lane);
    return (row == region_last[lane]) ? cfg_region_base[lane] : row + 8'd1;
  endfunction

  // Two rows on, with both compares made at once.
  function automatic logic [7:0] row_after_two(input logic [7:0] row, input logic [2:0] lane);
    if (row == region_last[lane]) begin
      return (cfg_region_rows[lane] == 9'd1) ? cfg_region_base[lane] : cfg_region_base[lane] + 8'd1;
    end
    return (row == region_before_last[lane]) ? cfg_region_base[lane] : row + 8'd2;
  endfunction

  // Macro of a quarter, counted from the first row of its packet.
  function automatic logic [2:0] macro_of(input logic [2:0] quarter, input logic [2:0] lane);
    return {quarter[2] ^ lane[0], quarter[1:0]};
  endfunction

  function automatic logic [8:0] last_quarter(input packet_t item);
    return 9'((11'(item.offset) + item.length - 11'd1) >> 2);
  endfunction

  // The packet ends within a quarter.
  function automatic logic ends_inside(input packet_t item);
    return 2'(item.offset) + 2'(item.length) != 2'd0;
  endfunction

  // Leading ones of a vector.
  function automatic logic [4:0] leading(input logic [15:0] bits);
    logic [4:0] count;
    count = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!bits[i]) begin
        count = 5'(i);
      end
    end
    return count;
  endfunction

  // SEND QUEUE
  packet_t [SEND_PLACES-1:0] queue;
  logic [INDEX:0]           tail;
  logic [INDEX:0]           walk;
  logic [INDEX:0]           head;
  logic [INDEX-1:0]         head_after;   // send queue place of the packet after the head
  logic [1:0]               advance;
  logic                     push_pair;

  assign push_pair = PAIRS && sched_push && sched_pair;

  always_ff @(posedge clk) begin
    if (sched_push) begin
      queue[tail[INDEX-1:0]] <= sched_packet;
    end
    if (push_pair) begin
      queue[INDEX'(tail[INDEX-1:0] + INDEX'(1))] <= sched_second;
    end
  end

  // An entry freed by this cycle's take raises the ready flag at once. The queue never holds
  // more than SEND_PLACES packets, so the late take only reaches the flag's last gate. With
  // pairs the flag stands for room for two packets, so that a pair offer is always taken.
  always_ff @(posedge clk) begin
    logic [INDEX:0] tail_next;
    tail_next = tail + (INDEX+1)'(sched_push) + (INDEX+1)'(push_pair);
    if (rst) begin
      tail <= '0;
      head <= '0;
      head_after <= INDEX'(1);
      sched_ready <= 1'b0;
    end else begin
      tail <= tail_next;
      head <= head + (INDEX+1)'(advance);
      head_after <= head_after + INDEX'(advance);
      if (PAIRS) begin
        sched_ready <= tail_next - head < (INDEX+1)'(SEND_PLACES - 1) || advance[1]
                       || (advance[0] && tail_next - head < (INDEX+1)'(SEND_PLACES));
      end else begin
        sched_ready <= tail_next - head < (INDEX+1)'(SEND_PLACES) || advance != 2'd0;
      end
    end
  end

  // POOL OCCUPANCY
  // Each macro holds up to POOL_DEPTH quarters in read order, in a ring of entries. A read
  // issued in a read slot is captured at the end of the cycle after it. Each entry keeps
  // the send queue place of its packet.
  logic [7:0][HELD-1:0]        held;
  logic [7:0][POOL_DEPTH-1:0]  read_pointer;   // one-hot
  logic [7:0][ENTRY_BITS-1:0]  write_pointer;
  logic [7:0][1:0]             pops;
  logic [7:0]                  issued;
  logic [7:0][INDEX-1:0]       read_owner_next;
  logic [7:0][INDEX-1:0]       issued_owner;
  logic [7:0][POOL_DEPTH-1:0][INDEX-1:0] owner;
  logic [7:0][INDEX-1:0]       read_owner;

  function automatic logic [ENTRY_BITS-1:0] ring_next(input logic [ENTRY_BITS-1:0] pointer, input logic [1:0] step);
    logic [ENTRY_BITS:0] sum;
    sum = (ENTRY_BITS+1)'(pointer) + (ENTRY_BITS+1)'(step);
    return (sum >= (ENTRY_BITS+1)'(POOL_DEPTH)) ? ENTRY_BITS'(sum - (ENTRY_BITS+1)'(POOL_DEPTH)) : ENTRY_BITS'(sum);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
    end else begin
      issued <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_owner <= read_owner_next;
  end

  // The late pops select among counts and pointers formed beforehand.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      logic [HELD-1:0] filled;
      filled = held[m] + HELD'(issued[m]);
      if (rst) begin
        held[m] <= '0;
        read_pointer[m] <= POOL_DEPTH'(1);
        write_pointer[m] <= '0;
      end else begin
        case (pops[m])
          2'd0: begin
            held[m] <= filled;
          end
          2'd1: begin
            held[m] <= filled - HELD'(1);
            read_pointer[m] <= {read_pointer[m][POOL_DEPTH-2:0], read_pointer[m][POOL_DEPTH-1]};
          end
          default: begin
            held[m] <= filled - HELD'(2);
            read_pointer[m] <= {read_pointer[m][POOL_DEPTH-3:0], read_pointer[m][POOL_DEPTH-1:POOL_DEPTH-2]};
          end
        endcase
        // a take of three windows can pass a quarter of each packet on one macro
        if (WINDOWS > 2 && pops[m] == 2'd3) begin
          held[m] <= filled - HELD'(3);
          read_pointer[m] <= {read_pointer[m][POOL_DEPTH-4:0], read_pointer[m][POOL_DEPTH-1:POOL_DEPTH-3]};
        end
        write_pointer[m] <= ring_next(write_pointer[m], 2'(issued[m]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (issued[m]) begin
        owner[m][write_pointer[m]] <= issued_owner[m];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      read_owner[m] = '0;
      for (int e = 0; e < POOL_DEPTH; e++) begin
        read_owner[m] = read_owner[m] | (owner[m][e] & {INDEX{read_pointer[m][e]}});
      end
    end
  end

  assign capture = issued;
  assign capture_entry = write_pointer;
  assign head_entry = read_pointer;

  // WALK
  // The walk holds the next WALK packets whose quarters are not all read, each with the
  // quarters read among its next sixteen. In each read slot every macro with room reads its
  // next quarter in send order, if that lies among them: the packet ahead of the others on
  // a macro keeps it until its quarters there are read, so each macro's pool stays in send
  // order. A packet leaves the walk once all its quarters are read and the ones ahead of it
  // have left.
  // Lanes a packet apart put up to five packets of a round on the same macros, so the walk
  // reaches past them to packets on the idle macros.
  // A packet reaches two quarters on each macro. With one, a macro that has read its quarter
  // of the packet waits for the packet's first quarter not read, which a macro still busy with
  // the packet before holds back, and packets of 66 to 306 bytes at random reach 90% of full
  // rate.
  // Pairs bring short packets at up to two a cycle, and the walk then reaches eleven packets.
  // Single hand-overs among the pairs leave each lane's packets at its own distance from the
  // others' in the macros, so a round no longer meets the macros in turn. With one hand-over in
  // ten single, 34-byte packets on eight lanes reach 92% of full rate with a walk of seven and a
  // send queue of 16, and 99.9% with eleven and 32, which keep the reads far enough ahead.
  localparam int WALK = (CRC_SLOTS == 1) ? 5 : 11;
  localparam int LEAVE = $clog2(WALK + 1);

  typedef struct packed {
    logic        open;
    logic [2:0]  lane;
    logic [2:0]  macro;      // macro of the first quarter
    logic [8:0]  left;       // quarters left from the first
    logic [15:0] done;       // of the sixteen quarters from the first, those read
    logic [8:0]  quarter;    // first quarter not read in turn
    logic [7:0]  row;
    logic [7:0]  row_next;
    logic [7:0]  row_far;    // two rows on
    logic [11:0] base;       // granules of the packet before the first quarter, signed
    logic [10:0] length;
    logic [INDEX-1:0] owner;
  } run_t;

  // The packet as it enters the walk, from the quarter of its offset. A first quarter whose
  // rest is at hand counts as read, so that the rows follow from the packet's row alone.
  function automatic run_t run_of(input packet_t item, input logic open, input logic [INDEX-1:0] place);
    run_t run;
    logic skip;
    // the rest of the first quarter is in the lane register, or in the pool with the packet before it
    skip = item.from_lane || (item.follows && item.offset[1:0] != 2'd0);
    run.open = open;
    run.lane = item.lane;
    run.quarter = 9'(item.offset[4:2]);
    run.row = item.row;
    run.row_next = row_after(item.row, item.lane);
    run.row_far = row_after_two(item.row, item.lane);
    run.macro = macro_of(item.offset[4:2], item.lane);
    run.left = 9'((11'(item.offset[1:0]) + item.length - 11'd1) >> 2) + 9'd1;
    run.done = 16'(skip);
    run.base = -12'(item.offset[1:0]);
    run.length = item.length;
    run.owner = place;
    return run;
  endfunction

  // Granules of a packet before a quarter a number of quarters on from the first.
  function automatic logic [10:0] granules_at(input run_t item, input logic [3:0] count);
    logic [11:0] span;
    span = item.base + {6'd0, count, 2'b00};
    if (span[11]) begin
      return '0;
    end
    return (span[10:0] > item.length) ? item.length : span[10:0];
  endfunction

  // The packet after a number of its first quarters have been read.
  function automatic run_t run_after(input run_t run, input logic [15:0] done, input logic [4:0] count);
    run_t rest;
    logic [4:0] reach;
    rest = run;
    reach = {2'b00, run.quarter[2:0]} + count;
    rest.quarter = run.quarter + 9'(count);
    rest.macro = run.macro + 3'(count);
    rest.left = run.left - 9'(count);
    rest.done = 16'({16'h0000, done} >> count);
    rest.base = run.base + {5'd0, count, 2'b00};
    if (reach >= 5'd16) begin
      rest.row = run.row_far;
      rest.row_next = row_after(run.row_far, run.lane);
      rest.row_far = row_after_two(run.row_far, run.lane);
    end else if (reach >= 5'd8) begin
      rest.row = run.row_next;
      rest.row_next = run.row_far;
      rest.row_far = row_after(run.row_far, run.lane);
    end
    return rest;
  endfunction

  run_t [WALK-1:0]       run;
  run_t [WALK-1:0]       run_ready;
  run_t [WALK-1:0]       entering;
  logic [7:0]            free;
  logic [WALK-1:0][7:0]  read_by;        // macros that read a quarter of each packet
  logic [WALK-1:0][15:0] done_next;
  logic [WALK-1:0]       finished;
  logic [LEAVE-1:0]      leaving;
  logic                  walk_read;      // the walk reads in this cycle, else it moves
  logic [1:0]            read_before;    // the walk read in the cycle before, and in the one before that
  logic                  first_read;     // a read after a move
  logic [LEAVE-1:0]      left_count;     // packets that left in the last first read

  // The walk reads in read slots and moves in the cycles between. Read and write slots alternate
  // except at a divider sync, which loads phase 1 and so gives two read slots in turn, or any
  // number while the sync is held. Quarters read count present only after a move, and a packet
  // reads at most two quarters a macro between moves, so a walk that only read through a held
  // sync would leave the take without granules. The walk reads in at most two cycles in turn and
  // moves in the third, where the macros are idle. A move can thus come right before a write
  // slot, which then moves again: the second move in turn finds no quarter read in turn and no
  // packet leaving, and only takes in packets. Write slots never come two in turn, since the
  // phase after an even one is always odd.
  assign walk_read = read_slot && read_before != 2'b11;
  assign first_read = walk_read && !read_before[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_before <= '0;
      left_count <= '0;
    end else begin
      read_before <= {read_before[0], walk_read};
      if (first_read) begin
        left_count <= leaving;
      end else if (!walk_read) begin
        left_count <= '0;
      end
    end
  end

  // Packets enter the walk after the last one held, in the first read slot and in the write
  // slot, and read from the next read slot.
  always_comb begin
    for (int k = 0; k < WALK; k++) begin
      logic [INDEX:0] place;
      place = walk + (INDEX+1)'(k);
      entering[k] = run_of((push_pair && place == tail + (INDEX+1)'(1)) ? sched_second
                           : (place == tail) ? sched_packet : queue[place[INDEX-1:0]],
                           (INDEX+1)'(k) < tail - walk || ((INDEX+1)'(k) == tail - walk && sched_push)
                           || (push_pair && (INDEX+1)'(k) == tail - walk + (INDEX+1)'(1)),
                           place[INDEX-1:0]);
      run_ready[k] = run[k];
      run_ready[k].done = done_next[k];
      if (!run[k].open && first_read) begin
        run_ready[k] = entering[k];
      end
    end
  end

  always_comb begin
    logic [WALK-1:0][7:0] wants;     // has the macro's next quarter among its sixteen
    logic [WALK-1:0][7:0] holds;     // has a quarter left on the macro
    logic [WALK-1:0][7:0] later;     // the macro's first quarter of the sixteen is read
    logic [WALK-1:0][15:0] covered;  // of the sixteen quarters from the first, those of the packet
    // a read of the cycle before counts once it is captured, and two read slots come in turn
    // after a divider sync
    for (int m = 0; m < 8; m++) begin
      free[m] = (HELD+1)'(held[m]) + (HELD+1)'(issued[m]) < (HELD+1)'(POOL_DEPTH);
    end
    for (int k = 0; k < WALK; k++) begin
      covered[k] = (run[k].left >= 9'd16) ? 16'hFFFF : 16'(~(17'h1FFFF << run[k].left));
      for (int m = 0; m < 8; m++) begin
        logic [2:0] index;
        index = 3'(m) - run[k].macro;
        later[k][m] = run[k].done[{1'b0, index}];
        wants[k][m] = run[k].open && (later[k][m] ? covered[k][{1'b1, index}] && !run[k].done[{1'b1, index}]
                                                  : covered[k][{1'b0, index}]);
        holds[k][m] = wants[k][m] || (run[k].open && 9'(index) + 9'd16 < run[k].left);
      end
    end

    for (int m = 0; m < 8; m++) begin
      logic ahead_holds;
      ahead_holds = 1'b0;
      read_issue[m] = 1'b0;
      for (int k = 0; k < WALK; k++) begin
        read_by[k][m] = walk_read && free[m] && !ahead_holds && wants[k][m];
        read_issue[m] = read_issue[m] || read_by[k][m];
        ahead_holds = ahead_holds || holds[k][m];
      end
      read_row[m] = run[WALK-1].row;
      read_owner_next[m] = run[WALK-1].owner;
      for (int k = WALK - 1; k >= 0; k--) begin
        if (holds[k][m]) begin
          if ({1'b0, run[k].quarter[2:0]} + {1'b0, 3'(m) - run[k].macro} >= 4'd8) begin
            read_row[m] = later[k][m] ? run[k].row_far : run[k].row_next;
          end else begin
            read_row[m] = later[k][m] ? run[k].row_next : run[k].row;
          end
          read_owner_next[m] = run[k].owner;
        end
      end
    end

    // quarters read, and the packets that leave
    for (int k = 0; k < WALK; k++) begin
      for (int i = 0; i < 8; i++) begin
        done_next[k][i] = run[k].done[i] || read_by[k][3'(i) + run[k].macro];
        done_next[k][i + 8] = run[k].done[i + 8] || (run[k].done[i] && read_by[k][3'(i) + run[k].macro]);
      end
      finished[k] = run[k].open && run[k].left <= 9'd16 && (done_next[k] | ~covered[k]) == 16'hFFFF;
    end
    leaving = LEAVE'(WALK);
    for (int k = WALK - 1; k >= 0; k--) begin
      if (!finished[k]) begin
        leaving = LEAVE'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk <= '0;
    end else if (first_read) begin
      walk <= walk + (INDEX+1)'(leaving);
    end
  end

  // The quarters read are recorded in the walk's read, and the move after it moves each packet
  // on by those read in turn and the walk on by the packets that left, so that neither step lies
  // behind the other in one cycle. A second read in turn (after a divider sync) goes on with the
  // packets where they stand, takes in none and lets none leave.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < WALK; k++) begin
        run[k].open <= 1'b0;
      end
    end else if (walk_read) begin
      run <= run_ready;
    end else begin
      run_t [WALK-1:0] moved;
      // quarters read never lie past the packet's last one, so no cap is needed
      for (int k = 0; k < WALK; k++) begin
        moved[k] = run_after(run[k], run[k].done, leading(run[k].done));
      end
      for (int k = 0; k < WALK; k++) begin
        run[k] <= entering[k];
        for (int j = 0; j < WALK; j++) begin
          if (j == k + int'(left_count) && run[j].open) begin
            run[k] <= moved[j];
          end
        end
      end
    end
  end

  // PRESENT GRANULES
  // The granules read count one cycle after the read slot, so that they stay off its paths,
  // and present one cycle later, when the reads are captured: those of the packets that left
  // the walk, and those of the first packet before its first quarter not read in turn (with
  // the rest of its first quarter, which is at hand in its lane register or in the pool).
  // The first packet's count follows a cycle later, once the walk has moved on, and is none
  // in the cycle that moves a packet that left out of the first place.
  // The pools and the walk can hold more than 128 granules ahead of the take. The count
  // present is kept in its own register, so that the take's count leaves a flip-flop.
  // The counts are 9 bits wide, since full pools of ten quarters a macro hold 320 granules
  // and the lane registers 24 more. The first packet's granules counted are taken off a cycle
  // ahead (present_less), so that the sum behind stream_ahead has three terms.
  logic [10:0] front_reach;
  logic [8:0]  front_term;      // the first packet's granules, while it counts
  logic [8:0]  left_gain;       // granules of the packets that left in the last read
  logic [WALK:0][8:0] leave_sum;
  logic [8:0]  gain;
  logic [8:0]  present;
  logic [8:0]  present_less;    // present less the first packet's granules counted
  logic [8:0]  present_next;

  // Lengths of the packets from the first on, summed in a tree.
  function automatic logic [WALK:0][8:0] length_sums(input run_t [WALK-1:0] item);
    logic [WALK:0][8:0] sums;
    logic [8:0] pair;
    pair = 9'(item[2].length) + 9'(item[3].length);
    sums[0] = '0;
    sums[1] = 9'(item[0].length);
    sums[2] = sums[1] + 9'(item[1].length);
    sums[3] = sums[2] + 9'(item[2].length);
    sums[4] = sums[2] + pair;
    sums[5] = sums[4] + 9'(item[4].length);
    for (int k = 6; k <= WALK; k++) begin
      sums[k] = sums[k - 1] + 9'(item[k - 1].length);
    end
    return sums;
  endfunction

  always_comb begin
    logic [WALK:0][8:0] sums;
    front_reach = granules_at(run[0], 4'd0);
    front_term = (run[0].open && left_count == '0) ? 9'(front_reach) : 9'd0;
    sums = length_sums(run);
    leave_sum[0] = '0;
    for (int k = 1; k <= WALK; k++) begin
      leave_sum[k] = sums[k] - 9'(front_reach);
    end
    gain = '0;
    for (int k = 1; k <= WALK; k++) begin
      if (leaving == LEAVE'(k)) begin
        gain = leave_sum[k];
      end
    end
  end

  assign present_next = present_less + left_gain + front_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      present <= '0;
      present_less <= '0;
      left_gain <= '0;
    end else begin
      present <= present_next - 9'(stream_take);
      present_less <= (first_read && leaving != '0) ? present_next - 9'(stream_take)
                                                    : present_less + left_gain - 9'(stream_take);
      left_gain <= first_read ? gain : 9'd0;
    end
  end

  assign stream_count = present[8:6] != 3'd0 ? 6'd63 : present[5:0];
  assign stream_ahead = present_next[8:7] != 2'd0 ? 7'd127 : present_next[6:0];

  // HEAD AND THE PACKET AFTER IT
  // Both are kept in registers with the head's position and the granules left of it, so that
  // the windows start from flip-flops. The rest of a packet's last quarter stays in the pool
  // when the next packet of the queue follows it there; otherwise it is copied to the lane
  // register as the quarter leaves.
  packet_t        first;
  packet_t        second;
  logic           first_open;
  logic           second_open;
  logic           third_follows;
  logic [10:0]    first_position;
  logic [10:0]    first_left;
  logic [8:0]     first_end;
  logic [8:0]     second_end;
  logic           kept;          // the head's first quarter was kept in the pool for it
  logic           first_rest;
  logic           second_rest;
  logic [8:0]     first_pool;    // first quarter of the head in the pool
  logic [8:0]     second_pool;
  logic           first_shares;  // the next packet starts in the head's last quarter
  logic           second_shares;

  always_comb begin
    first_rest = (first.from_lane || (first.follows && !kept && first.offset[1:0] != 2'd0))
                 && first_position[10:2] == 9'(first.offset[4:2]);
    second_rest = second.from_lane;
    first_pool = first_position[10:2] + 9'(first_rest);
    second_pool = 9'(second.offset[4:2]) + 9'(second_rest);
    first_shares = second_open && second.follows && ends_inside(first);
    second_shares = third_follows && ends_inside(second);

    // The second packet's quarters wait behind the head's on the macros whose first quarter
    // belongs to another packet, except for a quarter that the two share.
    for (int m = 0; m < 8; m++) begin
      window_rank[m] = read_owner[m] != head_after;
    end
    if (second.follows && second.offset[1:0] != 2'd0) begin
      window_rank[macro_of(second.offset[4:2], second.lane)] = 1'b0;
    end

    window_lane = {second.lane, first.lane};
    window_slot = {second.offset[3:0], first_position[3:0]};
    window_half = {second.offset[4], first_position[4]};
    window_shift = {second.offset[3:0] - stream_second[3:0], first_position[3:0] - stream_first};
    window_rest = {second_rest, first_rest};
  end

  // TAKE
  // Every term that does not depend on the take is formed from registers, so that the late take
  // only meets small compares. A quarter d macros on from a packet's first one in the pool is
  // passed once the take reaches the granule after it: for the head at 4 (d + 1) less the
  // granules of its first pool quarter before its position, and for the second packet at the
  // same count from its offset plus the head's granules left.
  logic [10:0] second_taken;
  logic        first_ends;
  logic        second_ends;
  logic [7:0]  first_pops;
  logic [7:0]  second_pops;
  logic        first_copies;
  logic        second_copies;
  logic        first_short;              // the head has fewer granules left than a take can reach
  logic [11:0] second_total;             // granules to the end of the second packet
  logic [7:0][5:0] first_reach;          // take that passes the head's quarter on each macro
  logic [7:0]  first_fits;               // that quarter ends within the head
  logic [7:0][6:0] second_reach;
  logic [7:0]  second_fits;
  logic [7:0]  third_pops;
  logic [7:0][1:0] pops_two;             // pops of the head and the second packet
  logic [10:0] third_taken;              // granules of the third packet in this take
  logic [7:0]  first_last;               // macro of the head's last quarter, when it pops on the end
  logic [7:0]  second_last;
  logic [10:0] second_start;             // the second packet's offset less the head's granules left

  always_comb begin
    first_short = first_left[10:5] == 6'd0;
    second_total = 12'(first_left) + 12'(second.length);
    second_start = 11'(second.offset) - first_left;
    for (int m = 0; m < 8; m++) begin
      logic [2:0] first_step;
      logic [2:0] second_step;
      first_step = 3'(m) - macro_of(first_pool[2:0], first.lane);
      second_step = 3'(m) - macro_of(second_pool[2:0], second.lane);
      first_reach[m] = {1'b0, first_step, 2'b00} + 6'd4 + {3'd0, first_rest, 2'b00} - 6'(first_position[1:0]);
      first_fits[m] = first_left >= 11'(first_reach[m]);
      second_reach[m] = {2'b00, second_step, 2'b00} + 7'd4
                        + {4'd0, second_rest, 2'b00} - 7'(second.offset[1:0]) + 7'(first_left[4:0]);
      second_fits[m] = second_total >= 12'(second_reach[m]);
      first_last[m] = macro_of(first_end[2:0], first.lane) == 3'(m) && ends_inside(first) && !first_shares
                      && first_end >= first_pool;
      second_last[m] = macro_of(second_end[2:0], second.lane) == 3'(m) && ends_inside(second) && !second_shares
                       && second_end >= second_pool;
    end
  end

  always_comb begin
    first_ends = first_open && first_short && stream_take >= first_left[4:0];
    second_ends = first_ends && second_open
                  && (WINDOWS > 2 ? 12'(stream_take) >= second_total : 12'(stream_take) == second_total);
    second_taken = first_ends ? 11'(stream_take) - first_left : 11'd0;

    for (int m = 0; m < 8; m++) begin
      first_pops[m] = first_open && ((6'(stream_take) >= first_reach[m] && first_fits[m]) || (first_ends && first_last[m]));
      // A closed second packet pops nothing whatever its register holds, which is unknown until
      // the send queue place behind the head has been written once after power-up.
      second_pops[m] = first_ends && second_open && ((7'(stream_take) >= second_reach[m] && (WINDOWS == 2 || second_fits[m]))
                                                     || (second_ends && second_last[m]));
      pops_two[m] = 2'(first_pops[m]) + 2'(second_pops[m]);
    end

    // The rest of an ending packet's last quarter goes to its lane register. With one CRC slot
    // the second packet of a beat never ends in it: its stored part would end after the head's
    // in the same beat. The rest lies in the head's window up to its sixteenth granule, and
    // beyond that in the same slots of the other bank. The second packet's rest always lies in
    // its window, since it starts on wire granule 3 or later.
    first_copies = first_ends && ends_inside(first) && !first_shares;
    second_copies = second_ends && ends_inside(second) && !second_shares;
    copy_valid = first_copies;
    copy_quarter = first_end[1:0];
    copy_second_valid = WINDOWS > 2 && second_copies;
    copy_second_quarter = second_end[1:0];
    for (int o = 1; o < 4; o++) begin
      copy_beyond[o] = {first_end, 2'(o)} >= first_position + 11'd16;
    end

    advance = second_ends ? 2'd2 : 2'(first_ends);
  end

  // NEXT HEAD
  // The packets from the head on, as they stand after this cycle's hand-over.
  logic [INDEX:0]     count;
  packet_t [4:0]      ahead;
  logic [4:0]         ahead_open;
  logic [3:0][8:0]    ahead_end;       // last quarters, formed ahead of the advance
  logic               second_fresh;    // the packet after the head is handed over in this cycle
  packet_t [2:0]      next;            // the head and the two after it, as they stand after this cycle
  logic [2:0]         next_open;
  logic [1:0][8:0]    next_end;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      next[k] = ahead[k];
      next_open[k] = ahead_open[k];
      if (advance == 2'd1) begin
        next[k] = ahead[k + 1];
        next_open[k] = ahead_open[k + 1];
      end else if (advance != 2'd0) begin
        next[k] = ahead[k + 2];
        next_open[k] = ahead_open[k + 2];
      end
    end
    for (int k = 0; k < 2; k++) begin
      next_end[k] = ahead_end[k];
      if (advance == 2'd1) begin
        next_end[k] = ahead_end[k + 1];
      end else if (advance != 2'd0) begin
        next_end[k] = ahead_end[k + 2];
      end
    end
  end

  always_comb begin
    logic [8:0] pushed_end;
    pushed_end = last_quarter(sched_packet);
    count = tail - head;
    ahead[0] = first;
    ahead[1] = second;
    ahead_end[0] = first_end;
    ahead_end[1] = second_end;
    for (int k = 2; k < 5; k++) begin
      ahead[k] = queue[INDEX'(head[INDEX-1:0] + INDEX'(k))];
    end
    for (int k = 2; k < 4; k++) begin
      ahead_end[k] = last_quarter(ahead[k]);
    end
    for (int k = 0; k < 5; k++) begin
      ahead_open[k] = (INDEX+1)'(k) < count;
      if ((INDEX+1)'(k) == count && sched_push) begin
        ahead[k] = sched_packet;
        ahead_open[k] = 1'b1;
      end
      if (push_pair && (INDEX+1)'(k) == count + (INDEX+1)'(1)) begin
        ahead[k] = sched_second;
        ahead_open[k] = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if ((INDEX+1)'(k) == count && sched_push) begin
        ahead_end[k] = pushed_end;
      end
      if (push_pair && (INDEX+1)'(k) == count + (INDEX+1)'(1)) begin
        ahead_end[k] = last_quarter(sched_second);
      end
    end
    second_fresh = count == (INDEX+1)'(1) && sched_push;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_open <= 1'b0;
      second_open <= 1'b0;
      third_follows <= 1'b0;
      kept <= 1'b0;
    end else begin
      first_open <= next_open[0];
      second_open <= next_open[1];
      third_follows <= next_open[2] && next[2].follows;
      if (second_ends) begin
        kept <= second_shares;
      end else if (first_ends) begin
        kept <= first_shares;
      end
    end
  end

  always_ff @(posedge clk) begin
    first <= next[0];
    second <= next[1];
    first_end <= next_end[0];
    second_end <= next_end[1];
    if (advance == 2'd0 && first_open) begin
      first_position <= first_position + 11'(stream_take);
      first_left <= first_left - 11'(stream_take);
    end else if (advance == 2'd1 && second_fresh) begin
      first_position <= 11'(sched_packet.offset) + second_taken;
      first_left <= sched_packet.length - second_taken;
    end else if (advance == 2'd1) begin
      first_position <= second_start + 11'(stream_take);
      first_left <= 11'(second_total - 12'(stream_take));
    end else begin
      first_position <= 11'(next[0].offset) + third_taken;
      first_left <= next[0].length - third_taken;
    end
  end

  // THIRD WINDOW
  // With two or three CRC slots a take also places the first granules of the packet after the
  // second, once the head and the second end in it. That packet never ends in the take. Its
  // quarters wait behind those of the head and the second on each macro, except for a quarter
  // that it shares with the second, which waits behind the head's alone.
  if (WINDOWS > 2) begin : g_third
    packet_t               third;
    logic                  third_open;
    logic [INDEX-1:0]      third_place;
    logic [7:0][INDEX-1:0] after_owner;   // owner of the entry after the head entry
    logic [8:0]            third_pool;
    logic [2:0]            shared;        // macro of the quarter shared with the second packet

    always_ff @(posedge clk) begin
      if (rst) begin
        third_open <= 1'b0;
      end else begin
        third_open <= next_open[2];
      end
    end

    always_ff @(posedge clk) begin
      third <= next[2];
    end

    always_comb begin
      third_place = head_after + INDEX'(1);
      for (int m = 0; m < 8; m++) begin
        after_owner[m] = '0;
        for (int e = 0; e < POOL_DEPTH; e++) begin
          after_owner[m] = after_owner[m] | (owner[m][e] & {INDEX{read_pointer[m][(e + POOL_DEPTH - 1) % POOL_DEPTH]}});
        end
        if (read_owner[m] == third_place) begin
          third_rank[m] = 2'd0;
        end else begin
          third_rank[m] = (after_owner[m] == third_place) ? 2'd1 : 2'd2;
        end
      end
      shared = macro_of(third.offset[4:2], third.lane);
      if (third.follows && third.offset[1:0] != 2'd0) begin
        third_rank[shared] = (read_owner[shared] == head_after) ? 2'd0 : 2'd1;
      end

      third_lane = third.lane;
      third_slot = third.offset[3:0];
      third_half = third.offset[4];
      third_shift = third.offset[3:0] - stream_third[3:0];
      third_rest = third.from_lane;

      third_pool = 9'(third.offset[4:2]) + 9'(third.from_lane);
      third_taken = (second_ends && third_open) ? 11'(12'(stream_take) - second_total) : 11'd0;
      for (int m = 0; m < 8; m++) begin
        logic [2:0]  step;
        logic [11:0] reach;
        step = 3'(m) - macro_of(third_pool[2:0], third.lane);
        reach = second_total + {7'd0, step, 2'b00} + 12'd4 + {9'd0, third.from_lane, 2'b00} - 12'(third.offset[1:0]);
        third_pops[m] = second_ends && third_open && 12'(stream_take) >= reach;
      end
    end

    for (genvar m = 0; m < 8; m++) begin : g_pops
      assign pops[m] = pops_two[m] + 2'(third_pops[m]);
    end
  end else begin : g_two
    assign third_lane = '0;
    assign third_slot = '0;
    assign third_half = 1'b0;
    assign third_shift = '0;
    assign third_rank = '0;
    assign third_rest = 1'b0;
    assign third_pops = '0;
    assign third_taken = '0;
    assign pops = pops_two;
  end

  // DONE PACKETS
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= '0;
    end else begin
      done_valid <= {second_ends, first_ends};
    end
  end

  always_ff @(posedge clk) begin
    done_lane <= {second.lane, first.lane};
    done_row <= {second.end_row, first.end_row};
  end

  // CHECKS
  take_present: assert property (@(posedge clk) disable iff (rst) 6'(stream_take) <= stream_count);
  send_bound: assert property (@(posedge clk) disable iff (rst) tail - head <= (INDEX+1)'(SEND_PLACES));
  if (WINDOWS == 2) begin : g_one_copy
    one_copy: assert property (@(posedge clk) disable iff (rst) !(first_copies && second_copies));
  end

  for (genvar m = 0; m < 8; m++) begin : g_check
    pool_underflow: assert property (@(posedge clk) disable iff (rst) HELD'(pops[m]) <= held[m]);
  end

endmodule
