// Staging of the transmit buffer: half-word pool, lane registers, segment alignment and the send window.
module llx_txbuf_stage
  import llx_pkg::*;
  import llx_txbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // HALF-WORD READS
  input  logic [1:0]             read_issue,
  input  logic [1:0][511:0]      read_data,
  output logic [1:0]             pool_room,

  // SEGMENTS
  input  logic [1:0]             plan_push,
  input  segment_t [1:0]         plan_segment,
  output logic [2:0]             segment_space,

  // SPACE GIVEN BACK, IN ROWS SINCE RESET
  output logic [LANES-1:0][9:0]  free_rows,

  // SEND STREAM
  output logic [511:0]           stream_data,
  output logic [4:0]             stream_count,
  output logic [15:0]            stream_sop,
  output logic [15:0]            stream_eop,
  input  logic [4:0]             stream_take
);

  // A staged granule carries its packet start and end flags beside the data.
  typedef logic [33:0] granule_t;

  // POOL
  // Two half-words per bank in read order; entry 0 is the head. A read issued in a read slot
  // is registered at the end of the write slot that follows.
  logic [1:0][1:0][15:0][31:0] pool;
  logic [1:0][1:0]             pool_valid;
  logic [1:0]                  arrive;
  logic [1:0]                  pool_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive <= '0;
    end else begin
      arrive <= read_issue;
    end
  end

  // A full bank still takes a read when its head leaves in this cycle for sure, which is known
  // early for a window that comes first: the read arrives a cycle after the head has gone.
  logic [1:0] head_leaves;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      pool_room[bank] = !(pool_valid[bank][0] && pool_valid[bank][1]) || head_leaves[bank];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      logic kept;
      kept = pool_pop[bank] ? pool_valid[bank][1] : pool_valid[bank][0];
      if (pool_pop[bank] && pool_valid[bank][1]) begin
        pool[bank][0] <= pool[bank][1];
      end else if (arrive[bank] && !kept) begin
        pool[bank][0] <= read_data[bank];
      end
      if (arrive[bank] && kept) begin
        pool[bank][1] <= read_data[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      logic kept;
      kept = pool_pop[bank] ? pool_valid[bank][1] : pool_valid[bank][0];
      if (rst) begin
        pool_valid[bank] <= '0;
      end else begin
        pool_valid[bank][0] <= kept | arrive[bank];
        pool_valid[bank][1] <= (pool_pop[bank] ? 1'b0 : pool_valid[bank][1]) | (arrive[bank] & kept);
      end
    end
  end

  // SEGMENT QUEUE
  segment_t [SEGMENT_DEPTH-1:0] segment_queue;
  logic [1:0]                   segment_read;
  logic [2:0]                   segment_count;
  segment_t [2:0]               segment;
  logic [2:0]                   segment_valid;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      segment[i] = segment_queue[2'(segment_read + 2'(i))];
      segment_valid[i] = segment_count > 3'(i);
    end
    segment_space = 3'(SEGMENT_DEPTH) - segment_count;
  end

  // RING
  // The ring holds 48 granules of the send stream, granule s in entry s mod 48, kept as a group
  // of sixteen and an offset. Segments are moved whole while it holds 32 granules or fewer, so a
  // move of up to 16 always fits.
  granule_t [2:0][15:0] ring;
  logic [5:0]           ring_count;
  logic [1:0]           start_group;
  logic [3:0]           start_offset;
  logic [1:0]           fill_group;
  logic [3:0]           fill_offset;

  function automatic logic [1:0] group_next(input logic [1:0] group);
    return (group == 2'd2) ? 2'd0 : group + 2'd1;
  endfunction

  // EXECUTION
  // A cycle moves one lane-register segment and one window of up to 16 fresh granules, which
  // spans a fresh segment and part of the one that joins it. Each goes through its own
  // rotator; the funnel in front of the fresh rotator merges the heads of the two banks. Only
  // the 16-granule limit of a cycle leaves a segment in part, never the room in the ring.
  function automatic logic bank_of(input segment_t item);
    return item.half ^ item.lane[0];
  endfunction

  logic       go;
  logic       lane_first;
  logic       fresh_first;
  segment_t   lane_segment;
  segment_t   fresh_a;
  segment_t   fresh_b;
  logic       lane_exec;
  logic       fresh_exec;
  logic       fresh_b_ok;
  logic [4:0] b_part;
  logic       b_done;
  logic [4:0] window;
  logic [4:0] first_length;
  logic [5:0] total;
  logic [3:0] first_amount;
  logic [3:0] second_amount;
  logic [3:0] third_amount;
  logic [3:0] lane_amount;
  logic [3:0] fresh_amount;
  logic [2:0] done;
  logic [4:0] a_part;
  logic       a_done;
  logic       a_cut;
  logic       b_cut;

  // Sums of whole lengths of the head segments, taken from registers in parallel: the plan of
  // the cycle only chooses among them, which keeps the enables of the ring early.
  logic [5:0] sum_01;
  logic [5:0] sum_012;

  always_comb begin
    go = segment_valid[0] && ring_count <= 6'd32;
    lane_first = go && !segment[0].fresh;
    fresh_first = go && segment[0].fresh && pool_valid[bank_of(segment[0])][0];
    sum_01 = 6'(segment[0].length) + 6'(segment[1].length);
    sum_012 = sum_01 + 6'(segment[2].length);

    // the fresh window: its first segment whole, then what fits of the one that joins it
    fresh_a = lane_first ? segment[1] : segment[0];
    fresh_b = lane_first ? segment[2] : segment[1];
    lane_segment = lane_first ? segment[0] : segment[1];
    if (lane_first) begin
      a_done = sum_01 <= 6'd16;
      a_part = a_done ? segment[1].length : 5'd16 - segment[0].length;
      fresh_exec = segment_valid[1] && segment[1].fresh && pool_valid[bank_of(segment[1])][0] && segment[0].length != 5'd16;
      fresh_b_ok = fresh_exec && a_done && segment_valid[2] && segment[2].fresh && segment[2].joins
                   && pool_valid[bank_of(segment[2])][0];
      b_done = fresh_b_ok && sum_012 <= 6'd16;
      b_part = b_done ? segment[2].length : 5'(6'd16 - sum_01);
    end else begin
      a_done = 1'b1;
      a_part = segment[0].length;
      fresh_exec = fresh_first;
      fresh_b_ok = fresh_exec && segment_valid[1] && segment[1].fresh && segment[1].joins
                   && pool_valid[bank_of(segment[1])][0];
      b_done = fresh_b_ok && sum_01 <= 6'd16;
      b_part = b_done ? segment[1].length : 5'd16 - segment[0].length;
    end
    if (!fresh_b_ok) begin
      b_part = '0;
    end

    // the lane segment, first or after a whole window; one of the window's lane waits, since
    // the window may fill that lane register in this cycle
    if (lane_first) begin
      lane_exec = 1'b1;
      window = '0;
      total = (!fresh_exec) ? 6'(segment[0].length) : (fresh_b_ok ? ((sum_012 >= 6'd16) ? 6'd16 : sum_012)
                                                                    : ((sum_01 >= 6'd16) ? 6'd16 : sum_01));
    end else begin
      if (fresh_b_ok) begin
        lane_segment = segment[2];
      end
      lane_exec = fresh_first && (fresh_b_ok ? b_done && segment_valid[2] : segment_valid[1]) && !lane_segment.fresh
                  && (lane_segment.lane != fresh_a.lane || lane_segment.length == 5'd0)
                  && (fresh_b_ok ? sum_012 : sum_01) <= 6'd16;
      window = !fresh_first ? 5'd0 : (fresh_b_ok ? ((sum_01 >= 6'd16) ? 5'd16 : 5'(sum_01)) : segment[0].length);
      if (!fresh_first) begin
        total = '0;
      end else if (fresh_b_ok) begin
        total = lane_exec ? sum_012 : ((sum_01 >= 6'd16) ? 6'd16 : sum_01);
      end else begin
        total = lane_exec ? sum_01 : 6'(segment[0].length);
      end
    end

    first_length = lane_first ? lane_segment.length : window;
    // Rotation amounts for the three head segments, each as if the ones before it go whole;
    // the choice comes after, so that the amounts do not wait for the plan of the cycle.
    first_amount = segment[0].offset - fill_offset;
    second_amount = segment[1].offset - fill_offset - segment[0].length[3:0];
    third_amount = segment[2].offset - fill_offset - segment[0].length[3:0] - segment[1].length[3:0];
    lane_amount = lane_first ? first_amount : (fresh_b_ok ? third_amount : second_amount);
    fresh_amount = lane_first ? second_amount : first_amount;

    // segments done, in queue order; the 16-granule limit may leave a fresh segment in part
    if (lane_first) begin
      done = {b_done, fresh_exec && a_done, 1'b1};
    end else if (fresh_first) begin
      done = {fresh_b_ok && lane_exec, fresh_b_ok ? b_done : lane_exec, 1'b1};
    end else begin
      done = '0;
    end
    a_cut = lane_first && fresh_exec && !a_done;
    b_cut = fresh_b_ok && !b_done;

    head_leaves = '0;
    head_leaves[bank_of(segment[0])] = fresh_first;
  end

  // DATA PATH
  granule_t [15:0] lane_source;
  granule_t [15:0] fresh_source;
  granule_t [15:0] lane_aligned;
  granule_t [15:0] fresh_aligned;
  granule_t [15:0] placed;
  logic [LANES-1:0][15:1][31:0] lane_word;

  always_comb begin
    lane_source[0] = '0;
    for (int g = 1; g < 16; g++) begin
      lane_source[g] = {lane_segment.starts[g], lane_segment.ends[g], lane_word[lane_segment.lane][g]};
    end
    for (int g = 0; g < 16; g++) begin
      logic in_a;
      in_a = 4'(g) >= fresh_a.offset;
      fresh_source[g][31:0] = (in_a == bank_of(fresh_a)) ? pool[1][0][g] : pool[0][0][g];
      if (in_a) begin
        fresh_source[g][33:32] = {fresh_a.starts[g], fresh_a.ends[g]};
      end else begin
        fresh_source[g][33:32] = {fresh_b.starts[g], fresh_b.ends[g]} & {2{fresh_b_ok}};
      end
    end
  end

  llx_txbuf_rotate #(.WIDTH(34)) u_lane_rotate (
    .data_in  (lane_source),
    .amount   (lane_amount),
    .data_out (lane_aligned)
  );

  llx_txbuf_rotate #(.WIDTH(34)) u_fresh_rotate (
    .data_in  (fresh_source),
    .amount   (fresh_amount),
    .data_out (fresh_aligned)
  );

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [3:0] distance;
      distance = 4'(k) - fill_offset;
      placed[k] = ((5'(distance) < first_length) == lane_first) ? lane_aligned[k] : fresh_aligned[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      logic [3:0] distance;
      logic [1:0] group;
      distance = 4'(k) - fill_offset;
      group = (4'(k) >= fill_offset) ? fill_group : group_next(fill_group);
      for (int g = 0; g < 3; g++) begin
        if (6'(distance) < total && group == 2'(g)) begin
          ring[g][k] <= placed[k];
        end
      end
    end
  end

  // LANE REGISTERS
  // A fresh segment that ends a run inside its half-word leaves the rest of the half-word for
  // the lane's next packet.
  logic                copy_valid;
  logic [2:0]          copy_lane;
  logic                copy_bank;
  logic [15:1][31:0]   copy_word;

  always_comb begin
    copy_valid = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (done[i] && segment[i].fresh && segment[i].copy) begin
        copy_valid = 1'b1;
      end
    end
    copy_lane = fresh_a.lane;
    copy_bank = bank_of(fresh_a) ^ fresh_b_ok;
    copy_word = copy_bank ? pool[1][0][15:1] : pool[0][0][15:1];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (copy_valid && copy_lane == 3'(lane)) begin
        lane_word[lane] <= copy_word;
      end
    end
  end

  // QUEUE, POOL AND SPACE UPDATES
  logic [1:0] pops;

  always_comb begin
    pops = 2'(done[0]) + 2'(done[0] && done[1]) + 2'(done[0] && done[1] && done[2]);
    pool_pop = '0;
    for (int i = 0; i < 3; i++) begin
      if (done[i] && segment[i].fresh) begin
        pool_pop[bank_of(segment[i])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_push[0]) begin
      segment_queue[2'(segment_read + 2'(segment_count))] <= plan_segment[0];
    end
    if (plan_push[1]) begin
      segment_queue[2'(segment_read + 2'(segment_count) + 2'd1)] <= plan_segment[1];
    end
    if (a_cut) begin
      segment_queue[2'(segment_read + 2'd1)].offset <= fresh_a.offset + a_part[3:0];
      segment_queue[2'(segment_read + 2'd1)].length <= fresh_a.length - a_part;
    end
    if (b_cut) begin
      segment_queue[2'(segment_read + (lane_first ? 2'd2 : 2'd1))].offset <= b_part[3:0];
      segment_queue[2'(segment_read + (lane_first ? 2'd2 : 2'd1))].length <= fresh_b.length - b_part;
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] fill_sum;
    logic [4:0] start_sum;
    fill_sum = 5'(fill_offset) + 5'(total);
    start_sum = 5'(start_offset) + stream_take;
    if (rst) begin
      segment_read <= '0;
      segment_count <= '0;
      ring_count <= '0;
      start_group <= '0;
      start_offset <= '0;
      fill_group <= '0;
      fill_offset <= '0;
      free_rows <= '0;
    end else begin
      segment_read <= segment_read + pops;
      segment_count <= segment_count + 3'(plan_push[0]) + 3'(plan_push[1]) - 3'(pops);
      ring_count <= ring_count - 6'(stream_take) + total;
      fill_offset <= fill_sum[3:0];
      fill_group <= fill_sum[4] ? group_next(fill_group) : fill_group;
      start_offset <= start_sum[3:0];
      start_group <= start_sum[4] ? group_next(start_group) : start_group;
      for (int i = 0; i < 3; i++) begin
        if (done[i] && segment[i].free) begin
          free_rows[segment[i].lane] <= segment[i].free_row;
        end
      end
    end
  end

  // SEND WINDOW
  // Entry j of the view holds the window granule whose position is j mod 16; the rotator then
  // puts the oldest first.
  granule_t [15:0] view;
  granule_t [15:0] shown;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [1:0] group;
      group = (4'(j) >= start_offset) ? start_group : group_next(start_group);
      case (group)
        2'd0: view[j] = ring[0][j];
        2'd1: view[j] = ring[1][j];
        default: view[j] = ring[2][j];
      endcase
    end
  end

  llx_txbuf_rotate #(.WIDTH(34)) u_window_rotate (
    .data_in  (view),
    .amount   (start_offset),
    .data_out (shown)
  );

  always_comb begin
    stream_count = (ring_count >= 6'd16) ? 5'd16 : 5'(ring_count);
    for (int g = 0; g < 16; g++) begin
      stream_sop[g] = shown[g][33];
      stream_eop[g] = shown[g][32];
      stream_data[32*g +: 32] = shown[g][31:0];
    end
  end

endmodule
