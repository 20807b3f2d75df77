// Receive staging: packs segment granules into half-word registers and writes them to the buffer.
module llx_rxbuf_stage
  import llx_pkg::*;
#(
  parameter int SEGMENTS = 3,
  parameter int POOL = 16,
  parameter int WRITE_LIMIT = 0                          // descriptors given an entry and not yet written, 0: no limit
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [LANES-1:0]              restart,        // the lane starts again at its region's start
  input  logic [LANES-1:0][7:0]         cfg_region_base,
  input  logic [LANES-1:0][8:0]         cfg_region_rows,
  input  logic [LANES-1:0][7:0]         cfg_desc_base,
  input  logic [LANES-1:0][8:0]         cfg_desc_size,
  input  logic [11:0]                   cfg_flush,
  input  logic                          beat_valid,
  input  logic [511:0]                  beat_data,
  input  logic [SEGMENTS-1:0]           seg_valid,
  input  logic [SEGMENTS-1:0][2:0]      seg_lane,
  input  logic [SEGMENTS-1:0][3:0]      seg_first,
  input  logic [SEGMENTS-1:0][3:0]      seg_last,
  input  logic [SEGMENTS-1:0]           seg_sop,
  input  logic [SEGMENTS-1:0]           seg_eop,
  input  logic [SEGMENTS-1:0]           seg_empty,      // a packet of a lost beat, stored empty and cut
  input  logic                          write_slot,     // the memory writes at the end of this cycle
  input  logic                          write_next,     // and for certain at the end of the next one
  input  logic                          read_busy,      // the read side has a word to send
  output logic                          write_backlog,  // fewer than RESERVE registers are free
  output logic [1:0]                    bank_write,
  output logic [1:0][7:0]               bank_address,
  output logic [1:0][511:0]             bank_data,
  input  logic                          release_row,
  input  logic [2:0]                    release_row_lane,
  input  logic                          release_short,   // the word released had its first half only
  input  logic                          release_desc,
  input  logic [2:0]                    release_desc_lane,
  input  logic [2:0]                    release_desc_count,
  input  logic [1:0]                    desc_written,   // a descriptor file writes in this cycle
  output logic [LANES-1:0][8:0]         written_0,      // rows of the lane whose first half is written
  output logic [LANES-1:0][8:0]         written_1,      // rows of the lane whose second half is written
  output logic [LANES-1:0]              marker_valid,
  output logic [LANES-1:0][8:0]         marker_row,
  output logic [LANES-1:0][8:0]         marker_count,
  output logic                          short_valid,     // a word flushed in its first half
  output logic [7:0]                    short_row,
  output logic                          short_half,
  output logic [SEGMENTS-1:0]           packet_valid,
  output logic [SEGMENTS-1:0]           packet_dropped,
  output logic [SEGMENTS-1:0]           packet_cut,
  output logic [SEGMENTS-1:0]           packet_new_word,
  output logic [SEGMENTS-1:0][10:0]     packet_granules,
  output logic [SEGMENTS-1:0][7:0]      packet_entry,
  output logic [LANES-1:0][9:0]         free_blocks,
  output logic [LANES-1:0][8:0]         free_desc
);

  localparam int INDEX = $clog2(POOL);
  localparam int RESERVE = 10;                     // free registers below which reads give way
  localparam int COUNT = $clog2(SEGMENTS + 1);   // width of a count of segments

  function automatic logic [7:0] next_offset(input logic [7:0] offset, input logic [8:0] size);
    return (9'(offset) + 9'd1 >= size) ? 8'd0 : offset + 8'd1;
  endfunction

  function automatic logic [7:0] add_offset(input logic [7:0] offset, input logic [COUNT-1:0] step, input logic [8:0] size);
    logic [9:0] sum;
    sum = 10'(offset) + 10'(step);
    return (sum >= 10'(size)) ? 8'(sum - 10'(size)) : 8'(sum);
  endfunction

  // STAGE A
  // Where each segment goes, and the lane state that the next beat needs at once.

  // Lane position: the word being filled, granule in that word (0: at a word boundary with no
  // half open) and the sequence number of that word as the read side counts words. A word starts
  // in the first half of row write_row, or in its second half when write_phase is set. A flush in
  // the first half of a word starts the next word in the half after it, so that the half-rows
  // used, and so the blocks, never exceed the blocks of the packets stored.
  logic [LANES-1:0][7:0]        write_row;
  logic [LANES-1:0]             write_phase;
  logic [LANES-1:0][4:0]        write_granule;
  logic [LANES-1:0][8:0]        write_sequence;
  logic [LANES-1:0][9:0]        halves_used;
  logic [LANES-1:0]             half_free;         // halves_used below twice the region size
  logic [LANES-1:0][8:0]        desc_used;
  logic [LANES-1:0][COUNT:0]    entries_free;      // free descriptor entries, up to SEGMENTS
  logic [COUNT:0]               write_room;        // entries that may still be given before written, up to SEGMENTS
  logic [LANES-1:0]             in_packet;
  logic [LANES-1:0]             packet_drop;
  logic [LANES-1:0]             packet_cut_state;
  logic [LANES-1:0]             next_new_word;
  logic [LANES-1:0][11:0]       idle_cycles;
  logic [LANES-1:0]             skip_pending;
  logic [LANES-1:0]             skip_half;         // the row half that the skipped half-word would take
  logic [LANES-1:0][8:0]        skip_row;

  // Pool of half-word registers and the heads of the bank queues
  logic [POOL-1:0]              pool_free;
  logic [INDEX:0]               free_count;
  logic [1:0]                   pop;
  logic [1:0][INDEX-1:0]        head;
  logic [1:0]                   head_valid;
  logic [POOL-1:0]              popping;            // registers leaving the pool in this cycle

  // Stage A registers
  logic [511:0]                 b_beat_data;
  logic [SEGMENTS-1:0]          b_on;
  logic [SEGMENTS-1:0][2:0]     b_lane;
  logic [SEGMENTS-1:0]          b_sop;
  logic [SEGMENTS-1:0]          b_eop;
  logic [SEGMENTS-1:0]          b_packet;           // the segment belongs to a packet that is followed
  logic [SEGMENTS-1:0]          b_tracked;          // the packet holds a descriptor entry
  logic [SEGMENTS-1:0]          b_stored;
  logic [SEGMENTS-1:0]          b_new_word;
  logic [SEGMENTS-1:0][5:0]     b_start;
  logic [SEGMENTS-1:0][4:0]     b_count;
  logic [SEGMENTS-1:0][8:0]     b_sequence;
  logic [SEGMENTS-1:0]          b_fresh;
  logic [SEGMENTS-1:0]          b_spill;
  logic [SEGMENTS-1:0]          b_alloc;
  logic [SEGMENTS-1:0]          b_complete;
  logic [SEGMENTS-1:0]          b_complete_bank;
  logic [SEGMENTS-1:0][3:0]     b_amount;
  logic [SEGMENTS-1:0][15:0]    b_mask_open;
  logic [SEGMENTS-1:0][15:0]    b_mask_spill;
  logic [(1 << COUNT)-1:0][INDEX-1:0] b_free_list;   // indexed by a count of segments
  logic [(1 << COUNT)-1:0][POOL-1:0]  b_free_hot;
  logic [SEGMENTS-1:0][POOL-1:0]      b_current_hot;   // the lane's open register, as stage B will find it
  logic [SEGMENTS-1:0][COUNT-1:0] b_free_place;       // allocations by earlier segments of the beat
  logic [SEGMENTS-1:0][7:0]     b_row;
  logic [SEGMENTS-1:0][7:0]     b_next_row;
  logic [SEGMENTS-1:0]          b_phase;
  logic [COUNT-1:0]             b_alloc_count;
  logic                         b_flush;
  logic [2:0]                   b_flush_lane;
  logic                         b_flush_push;
  logic                         b_flush_bank;

  // Beat and pool room. A lane starts at most one half-word a beat, so a beat needs no more free
  // registers than it has lanes. pool_room[n] holds when n registers are free for this beat.
  logic [SEGMENTS-1:0]        seg_on;
  logic [SEGMENTS-1:0][4:0]   seg_count;
  logic [COUNT-1:0]           lanes_given;
  logic [SEGMENTS:0]          pool_room;
  logic                       pool_ok;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      seg_on[k] = beat_valid & seg_valid[k];
      seg_count[k] = 5'(seg_last[k] - seg_first[k]) + 5'd1;
    end
    lanes_given = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      logic repeated;
      repeated = 1'b0;
      for (int j = 0; j < k; j++) begin
        repeated = repeated | (seg_on[j] & (seg_lane[j] == seg_lane[k]));
      end
      lanes_given = lanes_given + COUNT'(seg_on[k] && !repeated);
    end
    pool_ok = pool_room[lanes_given];
  end

  // Packet starts of the beat ahead of each segment, over all lanes
  logic [SEGMENTS-1:0][COUNT-1:0] starts_before;

  always_comb begin
    logic [COUNT-1:0] starts;
    starts = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      starts_before[k] = starts;
      starts = starts + COUNT'(seg_on[k] & seg_sop[k]);
    end
  end

  // Per lane: its segments, the entries they take and how far they reach. A segment is stored
  // whole when the lane's room takes it and all before it, otherwise its packet is cut there.
  // A packet gets an entry only while its lane has one free and the descriptor write room holds
  // it and every start ahead of it in the beat, so the packets of a lane with an entry come first.
  logic [LANES-1:0][SEGMENTS-1:0]      lane_match;
  logic [LANES-1:0][SEGMENTS-1:0]      lane_tracked;
  logic [LANES-1:0][SEGMENTS-1:0]      lane_entry_new;
  logic [LANES-1:0][SEGMENTS-1:0][COUNT-1:0] lane_entry_step;
  logic [LANES-1:0][SEGMENTS-1:0]      lane_stored;
  logic [LANES-1:0][SEGMENTS:0][5:0]   lane_reach;       // granule position before segment k
  logic [LANES-1:0][5:0]               lane_end;
  logic [LANES-1:0][COUNT-1:0]         lane_entries;
  logic [LANES-1:0]                    lane_active;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [COUNT-1:0]      starts;
      logic [5:0]            room;
      logic [SEGMENTS-1:0][4:0] request;
      room = half_free[lane] ? 6'd32
           : (write_granule[lane][3:0] == 4'd0) ? 6'd0 : 6'd16 - 6'(write_granule[lane][3:0]);
      starts = '0;
      for (int k = 0; k < SEGMENTS; k++) begin
        lane_match[lane][k] = seg_on[k] & (seg_lane[k] == 3'(lane));
        lane_entry_step[lane][k] = starts;
        lane_entry_new[lane][k] = lane_match[lane][k] & seg_sop[k] & (entries_free[lane] > (COUNT+1)'(starts))
                                & (write_room > (COUNT+1)'(starts_before[k]));
        lane_tracked[lane][k] = seg_sop[k] ? lane_entry_new[lane][k]
                                           : lane_match[lane][k] & in_packet[lane] & ~packet_drop[lane];
        request[k] = (lane_tracked[lane][k] & (seg_sop[k] | ~packet_cut_state[lane]) & ~seg_empty[k])
                   ? seg_count[k] : 5'd0;
        starts = starts + COUNT'(lane_match[lane][k] & seg_sop[k]);
      end
      lane_entries[lane] = '0;
      for (int k = 0; k < SEGMENTS; k++) begin
        lane_entries[lane] = lane_entries[lane] + COUNT'(lane_entry_new[lane][k]);
      end
      // Placed as if the pool admits the beat; the admission, known late, applies at the end.
      lane_reach[lane][0] = 6'(write_granule[lane]);
      lane_end[lane] = 6'(write_granule[lane]);
      for (int k = 0; k < SEGMENTS; k++) begin
        logic [5:0] taken;
        taken = '0;
        for (int j = 0; j <= k; j++) begin
          taken = taken + 6'(request[j]);
        end
        lane_stored[lane][k] = pool_ok & (request[k] != 5'd0) & (taken <= room);
        lane_reach[lane][k+1] = 6'(write_granule[lane]) + taken;
        if (pool_ok && taken <= room) begin
          lane_end[lane] = lane_reach[lane][k+1];
        end
      end
      lane_active[lane] = |lane_match[lane];
    end
  end

  // Rows of each lane, ready before the segments are matched to their lanes
  logic [LANES-1:0][7:0] lane_row;
  logic [LANES-1:0][7:0] lane_next_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] = cfg_region_base[lane] + write_row[lane];
      lane_next_row[lane] = cfg_region_base[lane] + next_offset(write_row[lane], cfg_region_rows[lane]);
    end
  end

  // Per segment, from the one lane that owns it
  logic [SEGMENTS-1:0]       seg_stored;
  logic [SEGMENTS-1:0]       seg_tracked;
  logic [SEGMENTS-1:0]       seg_packet;
  logic [SEGMENTS-1:0]       seg_new_word;
  logic [SEGMENTS-1:0][5:0]  seg_start;
  logic [SEGMENTS-1:0][7:0]  seg_row;
  logic [SEGMENTS-1:0][7:0]  seg_next_row;
  logic [SEGMENTS-1:0]       seg_phase;
  logic [SEGMENTS-1:0][8:0]  seg_sequence;
  logic [SEGMENTS-1:0][3:0]  seg_offset;
  logic [SEGMENTS-1:0][4:0]  seg_span;
  logic [SEGMENTS-1:0]       seg_fresh;
  logic [SEGMENTS-1:0]       seg_spill;
  logic [SEGMENTS-1:0]       seg_alloc;
  logic [SEGMENTS-1:0]       complete_now;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      seg_stored[k] = 1'b0;
      seg_tracked[k] = 1'b0;
      seg_packet[k] = 1'b0;
      seg_new_word[k] = 1'b0;
      seg_start[k] = '0;
      seg_row[k] = '0;
      seg_next_row[k] = '0;
      seg_phase[k] = 1'b0;
      seg_sequence[k] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_match[lane][k]) begin
          seg_stored[k] = lane_stored[lane][k];
          seg_tracked[k] = lane_tracked[lane][k];
          seg_packet[k] = seg_sop[k] | in_packet[lane];
          // Only the lane's first packet after a flush starts a new word
          seg_new_word[k] = next_new_word[lane] & (lane_entry_step[lane][k] == '0);
          seg_start[k] = lane_reach[lane][k];
          seg_row[k] = lane_row[lane];
          seg_next_row[k] = lane_next_row[lane];
          seg_phase[k] = write_phase[lane];
          seg_sequence[k] = write_sequence[lane];
        end
      end
      seg_offset[k] = seg_start[k][3:0];
      seg_span[k] = 5'(seg_offset[k]) + seg_count[k];
      seg_fresh[k] = seg_stored[k] & (seg_offset[k] == 4'd0);
      seg_spill[k] = seg_stored[k] & (seg_offset[k] != 4'd0) & (seg_span[k] > 5'd16);
      seg_alloc[k] = seg_fresh[k] | seg_spill[k];
      complete_now[k] = seg_span[k] >= 5'd16;
    end
  end

  // Free registers, from the free map less the picks still in flight. The admission above
  // leaves at least as many as the beat allocates, and each allocating segment takes the next.
  logic [(1 << COUNT)-1:0][INDEX-1:0] free_list;
  logic [(1 << COUNT)-1:0][POOL-1:0]  free_hot;          // the same, one-hot
  logic [SEGMENTS-1:0][COUNT-1:0] free_place;
  logic [SEGMENTS-1:0][INDEX-1:0] b_pick;
  logic [POOL-1:0]                b_alloc_map;

  // Last cycle's allocations took the head of its free list in order. Entry k of the list is the
  // lowest free register once the k before it are taken.
  always_comb begin
    logic [POOL-1:0] candidates;
    b_alloc_map = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      b_pick[k] = b_free_list[b_free_place[k]];
      if (COUNT'(k) < b_alloc_count) begin
        b_alloc_map[b_free_list[k]] = 1'b1;
      end
    end
    candidates = (pool_free | popping) & ~b_alloc_map;
    free_list = '0;
    free_hot = '0;
    for (int k = 0; k < SEGMENTS; k++) begin
      logic [POOL-1:0] lowest_free;
      lowest_free = candidates & (~candidates + POOL'(1));
      free_hot[k] = lowest_free;
      for (int r = 0; r < POOL; r++) begin
        free_list[k] = free_list[k] | (INDEX'(r) & {INDEX{lowest_free[r]}});
      end
      candidates = candidates & ~lowest_free;
    end
  end

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      free_place[k] = '0;
      for (int j = 0; j < k; j++) begin
        free_place[k] = free_place[k] + COUNT'(seg_alloc[j]);
      end
    end
  end

  // Flush of one lane that ended its packet with a row open, once it has been idle for cfg_flush cycles.
  // While the read side has words to send or the pool runs low, the lane waits up to four times as
  // long, because a flushed word takes a whole write and a whole analyzer transfer, and with a beat
  // every cycle those slots are all needed. A packet that comes in the wait is packed behind.
  logic [LANES-1:0] flush_ready;
  logic [LANES-1:0] flush_late;
  logic             flush;
  logic [2:0]       flush_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      flush_late[lane] = ({2'b00, idle_cycles[lane]} >= {cfg_flush, 2'b00}) | (idle_cycles[lane] == 12'hFFF);
      flush_ready[lane] = (idle_cycles[lane] >= cfg_flush) & ~in_packet[lane] & ~lane_active[lane]
                        & (~(read_busy | write_backlog) | flush_late[lane])
                        & (write_granule[lane] != 5'd0)
                        & ~((write_granule[lane] <= 5'd16) & skip_pending[lane]);
    end
    flush = |flush_ready;
    flush_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (flush_ready[lane]) begin
        flush_lane = 3'(lane);
      end
    end
  end

  // Lane state
  logic [LANES-1:0] skip_resolved;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= '0;
      write_phase <= '0;
      write_granule <= '0;
      write_sequence <= '0;
      halves_used <= '0;
      half_free <= '1;
      desc_used <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        entries_free[lane] <= (cfg_desc_size[lane] > 9'(SEGMENTS)) ? (COUNT+1)'(SEGMENTS) : (COUNT+1)'(cfg_desc_size[lane]);
      end
      in_packet <= '0;
      packet_drop <= '0;
      packet_cut_state <= '0;
      next_new_word <= '0;
      idle_cycles <= '0;
      skip_pending <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic       opened;
        logic       advance;
        logic       row_step;
        logic       released;
        logic       short;
        logic [8:0] left;
        logic [(1 << COUNT)-1:0][COUNT:0] free_after;
        logic [8:0] desc_released;

        // Halves are counted as they are entered
        opened = 1'b0;
        advance = 1'b0;
        row_step = 1'b0;
        short = write_granule[lane] <= 5'd16;
        if (flush && flush_lane == 3'(lane)) begin
          advance = 1'b1;
          row_step = ~short | write_phase[lane];
          write_phase[lane] <= write_phase[lane] ^ short;
          write_granule[lane] <= '0;
          next_new_word[lane] <= 1'b1;
        end else if (lane_end[lane] != 6'(write_granule[lane])) begin
          opened = (write_granule[lane][3:0] == 4'd0) | (lane_end[lane] > (write_granule[lane][4] ? 6'd32 : 6'd16));
          advance = lane_end[lane] >= 6'd32;
          row_step = advance;
          write_granule[lane] <= lane_end[lane][4:0];
        end
        if (row_step) begin
          write_row[lane] <= next_offset(write_row[lane], cfg_region_rows[lane]);
        end
        if (advance) begin
          write_sequence[lane] <= write_sequence[lane] + 9'd1;
        end

        // A flushed word without a second half counts as written once the lane's earlier
        // second halves are, so the lane may not flush such a word again before then.
        if (flush && flush_lane == 3'(lane) && short) begin
          skip_pending[lane] <= 1'b1;
          skip_half[lane] <= ~write_phase[lane];
          skip_row[lane] <= write_sequence[lane];
        end else if (skip_resolved[lane]) begin
          skip_pending[lane] <= 1'b0;
        end

        // Halves and entries in use, with their limits for the next beat. A word read releases
        // both its halves, or its first only when it was flushed there.
        released = release_row & (release_row_lane == 3'(lane));
        case ({opened, released, release_short})
          3'b100, 3'b101: begin
            halves_used[lane] <= halves_used[lane] + 10'd1;
            half_free[lane] <= halves_used[lane] + 10'd1 < {cfg_region_rows[lane], 1'b0};
          end
          3'b011: begin
            halves_used[lane] <= halves_used[lane] - 10'd1;
            half_free[lane] <= halves_used[lane] - 10'd1 < {cfg_region_rows[lane], 1'b0};
          end
          3'b010: begin
            halves_used[lane] <= halves_used[lane] - 10'd2;
            half_free[lane] <= halves_used[lane] - 10'd2 < {cfg_region_rows[lane], 1'b0};
          end
          3'b110: begin
            halves_used[lane] <= halves_used[lane] - 10'd1;
            half_free[lane] <= halves_used[lane] - 10'd1 < {cfg_region_rows[lane], 1'b0};
          end
          default: half_free[lane] <= halves_used[lane] < {cfg_region_rows[lane], 1'b0};
        endcase
        desc_released = (release_desc && release_desc_lane == 3'(lane)) ? 9'(release_desc_count) : 9'd0;
        desc_used[lane] <= desc_used[lane] + 9'(lane_entries[lane]) - desc_released;
        // The free entries after each possible count of this beat's starts are ready before the
        // count, which comes late.
        left = cfg_desc_size[lane] - desc_used[lane] + desc_released;
        for (int e = 0; e < (1 << COUNT); e++) begin
          logic [8:0] after;
          after = left - 9'(e);
          free_after[e] = (after > 9'(SEGMENTS)) ? (COUNT+1)'(SEGMENTS) : (COUNT+1)'(after);
        end
        entries_free[lane] <= free_after[lane_entries[lane]];

        if (lane_active[lane]) begin
          idle_cycles[lane] <= '0;
        end else if (idle_cycles[lane] != 12'hFFF) begin
          idle_cycles[lane] <= idle_cycles[lane] + 12'd1;
        end

        // The packet in progress: the lane's last segment of the beat decides
        for (int k = 0; k < SEGMENTS; k++) begin
          if (lane_match[lane][k]) begin
            if (seg_sop[k] && lane_tracked[lane][k]) begin
              next_new_word[lane] <= 1'b0;
            end
            in_packet[lane] <= ~seg_eop[k];
            packet_drop[lane] <= ~lane_tracked[lane][k];
            packet_cut_state[lane] <= lane_tracked[lane][k]
                                    & ((~seg_sop[k] & packet_cut_state[lane]) | ~lane_stored[lane][k]);
          end
        end

        // New regions: the flush state is kept, so the next packet still starts a new word
        if (restart[lane]) begin
          write_row[lane] <= '0;
          write_phase[lane] <= 1'b0;
          write_granule[lane] <= '0;
          write_sequence[lane] <= '0;
          halves_used[lane] <= '0;
          half_free[lane] <= 1'b1;
          desc_used[lane] <= '0;
          skip_pending[lane] <= 1'b0;
        end
      end
    end
  end

  // The free count of the next cycle is known early; this beat's allocations, late, pick the row.
  // A register written in a cycle may be picked in that cycle, since the next beat's data
  // reaches it a cycle later, so the next cycle's bank-0 write counts as free where it is certain.
  // Bank 1's write in that cycle is left out, which only makes the room one smaller.
  logic pop_next;

  // The free count is compared with each bound before the certain write of the next cycle,
  // which comes later, adds its register, and the allocations of this beat, later still, pick.
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_room <= '1;
    end else begin
      logic [INDEX+1:0]       free_now;
      logic [2*SEGMENTS+1:0]  at_least;
      logic [COUNT-1:0]       allocations;
      free_now = (INDEX+2)'(free_count) - (INDEX+2)'(b_alloc_count) + (INDEX+2)'(pop[0]) + (INDEX+2)'(pop[1]);
      for (int m = 0; m <= 2 * SEGMENTS + 1; m++) begin
        at_least[m] = free_now >= (INDEX+2)'(m);
      end
      allocations = '0;
      for (int k = 0; k < SEGMENTS; k++) begin
        allocations = allocations + COUNT'(seg_alloc[k]);
      end
      for (int n = 0; n <= SEGMENTS; n++) begin
        logic [SEGMENTS:0] room_after;
        for (int a = 0; a <= SEGMENTS; a++) begin
          if (n + a == 0) begin
            room_after[a] = 1'b1;
          end else begin
            room_after[a] = pop_next ? at_least[n + a - 1] : at_least[n + a];
          end
        end
        pool_room[n] <= room_after[allocations];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_on <= '0;
      b_stored <= '0;
      b_alloc <= '0;
      b_complete <= '0;
      b_alloc_count <= '0;
      b_flush <= 1'b0;
    end else begin
      logic [COUNT-1:0] allocations;
      allocations = '0;
      for (int k = 0; k < SEGMENTS; k++) begin
        allocations = allocations + COUNT'(seg_alloc[k]);
      end
      b_on <= seg_on;
      b_stored <= seg_stored;
      b_alloc <= seg_alloc;
      b_complete <= seg_stored & complete_now;
      b_alloc_count <= allocations;
      b_flush <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      b_beat_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      logic half;
      half = seg_start[k][4];
      b_lane[k] <= seg_lane[k];
      b_sop[k] <= seg_sop[k];
      b_eop[k] <= seg_eop[k];
      b_packet[k] <= seg_packet[k];
      b_tracked[k] <= seg_tracked[k];
      b_new_word[k] <= seg_new_word[k];
      b_start[k] <= seg_start[k];
      b_count[k] <= seg_count[k];
      b_sequence[k] <= seg_sequence[k];
      b_fresh[k] <= seg_fresh[k];
      b_spill[k] <= seg_spill[k];
      b_complete_bank[k] <= half ^ seg_lane[k][0] ^ seg_phase[k];
      b_amount[k] <= seg_first[k] - seg_offset[k];
      b_free_place[k] <= free_place[k];
      for (int g = 0; g < 16; g++) begin
        b_mask_open[k][g] <= (5'(g) >= 5'(seg_offset[k])) & (5'(g) < seg_span[k]);
        b_mask_spill[k][g] <= (5'(g) + 5'd16 < seg_span[k]);
      end
      b_row[k] <= seg_row[k];
      b_next_row[k] <= seg_next_row[k];
      b_phase[k] <= seg_phase[k];
    end
    b_free_list <= free_list;
    b_free_hot <= free_hot;
    b_flush_lane <= flush_lane;
    b_flush_push <= write_granule[flush_lane][3:0] != 4'd0;
    b_flush_bank <= write_granule[flush_lane][4] ^ flush_lane[0] ^ write_phase[flush_lane];
  end

  // Where a word flushed in its first half starts, for the read side
  always_ff @(posedge clk) begin
    if (rst) begin
      short_valid <= 1'b0;
    end else begin
      short_valid <= flush & (write_granule[flush_lane] <= 5'd16);
    end
    short_row <= lane_row[flush_lane];
    short_half <= write_phase[flush_lane];
  end

  // STAGE B
  // Registers take their granules, complete half-words join the bank queues, and finished
  // packets and row markers go out.
  logic [POOL-1:0][15:0][31:0]      pool_data;
  logic [POOL-1:0][7:0]             pool_row;
  logic [POOL-1:0][2:0]             pool_lane;
  logic [LANES-1:0][INDEX-1:0]      current;          // register of the lane's open half-word
  logic [SEGMENTS-1:0][511:0]       rotated;

  // Reads by register index, which never passes the pool
  function automatic logic [10:0] row_lane(input logic [INDEX-1:0] index, input logic [POOL-1:0][7:0] rows,
                                           input logic [POOL-1:0][2:0] lanes);
    logic [10:0] value;
    value = '0;
    for (int r = 0; r < POOL; r++) begin
      if (index == INDEX'(r)) begin
        value = {lanes[r], rows[r]};
      end
    end
    return value;
  endfunction
  logic [SEGMENTS-1:0][INDEX-1:0]   open_register;

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_rotate
    llx_rxbuf_rotate u_rotate (
      .data    (b_beat_data),
      .amount  (b_amount[k]),
      .rotated (rotated[k])
    );
  end

  // The register of a segment's open half-word: its own pick when it starts a half-word, the
  // pick of an earlier segment of its lane in this beat, or the lane's current register.
  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      open_register[k] = current[b_lane[k]];
      for (int j = 0; j < k; j++) begin
        if (b_alloc[j] && b_lane[j] == b_lane[k]) begin
          open_register[k] = b_pick[j];
        end
      end
      if (b_fresh[k]) begin
        open_register[k] = b_pick[k];
      end
    end
  end

  // The same choice as one-hot rows, which the clock gates of the registers read
  logic [LANES-1:0][POOL-1:0]     current_hot;
  logic [SEGMENTS-1:0][POOL-1:0]  pick_hot;
  logic [SEGMENTS-1:0][POOL-1:0]  open_hot;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      pick_hot[k] = b_free_hot[b_free_place[k]];
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      open_hot[k] = b_current_hot[k];
      for (int j = 0; j < k; j++) begin
        if (b_alloc[j] && b_lane[j] == b_lane[k]) begin
          open_hot[k] = pick_hot[j];
        end
      end
      if (b_fresh[k]) begin
        open_hot[k] = pick_hot[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_hot <= '0;
    end else begin
      for (int k = 0; k < SEGMENTS; k++) begin
        if (b_alloc[k]) begin
          current_hot[b_lane[k]] <= pick_hot[k];
        end
      end
    end
  end

  // Each segment's open register for the next cycle, found now so that the clock gates of stage B
  // see it early, with this cycle's allocations of stage B forwarded
  always_ff @(posedge clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      logic [POOL-1:0] found;
      found = current_hot[seg_lane[k]];
      for (int j = 0; j < SEGMENTS; j++) begin
        if (b_alloc[j] && b_lane[j] == seg_lane[k]) begin
          found = pick_hot[j];
        end
      end
      b_current_hot[k] <= found;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < POOL; r++) begin
      for (int g = 0; g < 16; g++) begin
        logic [SEGMENTS-1:0] source;
        for (int k = 0; k < SEGMENTS; k++) begin
          source[k] = b_stored[k] & ((open_hot[k][r] & b_mask_open[k][g])
                                   | (b_spill[k] & pick_hot[k][r] & b_mask_spill[k][g]));
        end
        if (|source) begin
          logic [31:0] value;
          value = '0;
          for (int k = 0; k < SEGMENTS; k++) begin
            value = value | ({32{source[k]}} & rotated[k][32*g +: 32]);
          end
          pool_data[r][g] <= value;
        end
      end
    end
  end

  // Row of the half-word that a new register starts: the segment's own half when it starts one,
  // else the half after it. The second half of a word that starts in the second half of a row
  // lies in the next row.
  logic [SEGMENTS-1:0][7:0] b_new_row;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      if (b_start[k][3:0] == 4'd0) begin
        b_new_row[k] = (b_start[k][5] | (b_phase[k] & b_start[k][4])) ? b_next_row[k] : b_row[k];
      end else begin
        b_new_row[k] = ((b_start[k][5:4] != 2'd0) | b_phase[k]) ? b_next_row[k] : b_row[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SEGMENTS; k++) begin
      if (b_alloc[k]) begin
        pool_row[b_pick[k]] <= b_new_row[k];
        pool_lane[b_pick[k]] <= b_lane[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= '0;
      pool_free <= '1;
      free_count <= (INDEX+1)'(POOL);
    end else begin
      logic [POOL-1:0] next_free;
      for (int k = 0; k < SEGMENTS; k++) begin
        if (b_alloc[k]) begin
          current[b_lane[k]] <= b_pick[k];
        end
      end
      next_free = pool_free & ~b_alloc_map;
      for (int b = 0; b < 2; b++) begin
        if (pop[b]) begin
          next_free[head[b]] = 1'b1;
        end
      end
      pool_free <= next_free;
      free_count <= free_count - (INDEX+1)'(b_alloc_count) + (INDEX+1)'(pop[0]) + (INDEX+1)'(pop[1]);
    end
  end

  // Bank queues of complete half-words, in completion order
  logic [1:0][SEGMENTS:0]             push;
  logic [1:0][SEGMENTS:0][INDEX-1:0]  push_register;
  logic                               head_valid_next;   // of bank 0

  always_comb begin
    popping = '0;
    for (int b = 0; b < 2; b++) begin
      if (pop[b]) begin
        popping[head[b]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        push[b][k] = b_complete[k] & (b_complete_bank[k] == b[0]);
        push_register[b][k] = open_register[k];
      end
      push[b][SEGMENTS] = b_flush & b_flush_push & (b_flush_bank == b[0]);
      push_register[b][SEGMENTS] = current[b_flush_lane];
    end
  end

  // The head of each queue is also kept one-hot in a register, for its bank's register mux,
  // with a copy for each quarter of the word: the head after this cycle's pop is the next entry,
  // or, once the queue runs empty, the first register pushed.
  logic [1:0][3:0][POOL-1:0]          head_hot;

  for (genvar b = 0; b < 2; b++) begin : g_queue
    logic [(1 << INDEX)-1:0][INDEX-1:0] entry;
    logic [INDEX-1:0]           read_pointer;
    logic [INDEX-1:0]           write_pointer;
    logic [INDEX:0]             count;

    logic [INDEX:0]             pushes;

    assign head[b] = entry[read_pointer];

    always_ff @(posedge clk) begin
      logic [INDEX-1:0] next_head;
      next_head = entry[read_pointer + INDEX'(pop[b])];
      if (count == (INDEX+1)'(pop[b])) begin
        for (int k = SEGMENTS; k >= 0; k--) begin
          if (push[b][k]) begin
            next_head = push_register[b][k];
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        head_hot[b][c] <= POOL'(1) << next_head;
      end
    end
    assign head_valid[b] = count != '0;
    if (b == 0) begin : g_next
      assign head_valid_next = count + pushes != (INDEX+1)'(pop[b]);
    end

    always_comb begin
      pushes = '0;
      for (int k = 0; k <= SEGMENTS; k++) begin
        pushes = pushes + (INDEX+1)'(push[b][k]);
      end
    end

    always_ff @(posedge clk) begin
      logic [INDEX-1:0] slot;
      slot = write_pointer;
      for (int k = 0; k <= SEGMENTS; k++) begin
        if (push[b][k]) begin
          entry[slot] <= push_register[b][k];
          slot = slot + INDEX'(1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + INDEX'(pushes);
        read_pointer <= read_pointer + INDEX'(pop[b]);
        count <= count + pushes - (INDEX+1)'(pop[b]);
      end
    end
  end

  // WRITE PORT
  // Each bank writes the head of its queue straight from its own register mux, in every cycle in
  // which the memory does not read. A head is at least a cycle old, so its register holds its data.
  logic [1:0][511:0] pool_out;

  always_comb begin
    pool_out = '0;
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < POOL; r++) begin
          if (head_hot[b][c][r]) begin
            pool_out[b][128*c +: 128] = pool_out[b][128*c +: 128] | pool_data[r][4*c +: 4];
          end
        end
      end
    end
  end
  assign pop[0] = write_slot & head_valid[0];
  assign pop[1] = write_slot & head_valid[1];
  assign pop_next = write_next & head_valid_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = pop[b];
      bank_address[b] = '0;
      for (int r = 0; r < POOL; r++) begin
        if (head_hot[b][0][r]) begin
          bank_address[b] = bank_address[b] | pool_row[r];
        end
      end
      bank_data[b] = pool_out[b];
    end
  end

  // A pool running low asks the read side to give up its next memory slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_backlog <= 1'b0;
    end else begin
      write_backlog <= free_count < (INDEX+1)'(RESERVE);
    end
  end

  // Words written, per lane and row half: each word has one half-word in each half of a row, or a
  // skipped one in place of its second. Row half h of a lane is in bank h ^ lane[0], so that lanes in
  // turn share the banks' write slots.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      skip_resolved[lane] = skip_pending[lane]
                          & ((skip_half[lane] ? written_1[lane] : written_0[lane]) == skip_row[lane]);
    end
  end

  // The halves written reach the counters a cycle later.
  logic [1:0]       popped;
  logic [1:0][2:0]  popped_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= '0;
    end else begin
      popped <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      popped_lane[b] <= 3'(row_lane(head[b], pool_row, pool_lane) >> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written_0 <= '0;
      written_1 <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] done;
        for (int b = 0; b < 2; b++) begin
          done[b ^ (lane & 1)] = popped[b] & (popped_lane[b] == 3'(lane));
        end
        if (restart[lane]) begin
          written_0[lane] <= '0;
          written_1[lane] <= '0;
        end else begin
          written_0[lane] <= written_0[lane] + 9'(done[0]) + 9'(skip_resolved[lane] && !skip_half[lane]);
          written_1[lane] <= written_1[lane] + 9'(done[1]) + 9'(skip_resolved[lane] && skip_half[lane]);
        end
      end
    end
  end

  // Descriptor entries, given to the packets that start with one in the order they start
  logic [LANES-1:0][7:0]        entry_offset;
  logic [SEGMENTS-1:0][7:0]     b_entry;

  logic [LANES-1:0][SEGMENTS-1:0][7:0] lane_entry_next;
  logic [LANES-1:0][SEGMENTS-1:0][9:0] wrap_bound;   // region size less the step, signed

  // The offset of each step wraps where the offset reaches the bound, which is kept in a
  // register, so the comparison and both sums are formed side by side.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < SEGMENTS; step++) begin
        wrap_bound[lane][step] <= 10'(cfg_desc_size[lane]) - 10'(step);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < SEGMENTS; step++) begin
        logic [7:0] offset;
        if ($signed({2'b00, entry_offset[lane]}) >= $signed(wrap_bound[lane][step])) begin
          offset = 8'(10'(entry_offset[lane]) - wrap_bound[lane][step]);
        end else begin
          offset = entry_offset[lane] + 8'(step);
        end
        lane_entry_next[lane][step] = cfg_desc_base[lane] + offset;
      end
    end
    for (int k = 0; k < SEGMENTS; k++) begin
      logic [COUNT-1:0] step;
      step = '0;
      for (int j = 0; j < k; j++) begin
        step = step + COUNT'(b_sop[j] && b_tracked[j] && b_lane[j] == b_lane[k]);
      end
      b_entry[k] = lane_entry_next[b_lane[k]][step];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_offset <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [COUNT-1:0] starts;
        starts = '0;
        for (int k = 0; k < SEGMENTS; k++) begin
          starts = starts + COUNT'(b_on[k] && b_sop[k] && b_tracked[k] && b_lane[k] == 3'(lane));
        end
        entry_offset[lane] <= restart[lane] ? 8'd0 : add_offset(entry_offset[lane], starts, cfg_desc_size[lane]);
      end
    end
  end

  // Packets: count, entry and flags of each lane's packet in progress, and a record at its end
  logic [LANES-1:0][10:0] packet_count;
  logic [LANES-1:0][7:0]  packet_entry_state;
  logic [LANES-1:0]       packet_new;
  logic [LANES-1:0]       packet_cut_seen;
  logic [LANES-1:0][8:0]  ended;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= '0;
      marker_valid <= '0;
      ended <= '0;
    end else begin
      logic [LANES-1:0][COUNT-1:0] closing;
      closing = '0;
      marker_valid <= '0;
      for (int k = 0; k < SEGMENTS; k++) begin
        logic [2:0]  lane;
        logic [10:0] granules;
        logic        cut;
        logic [5:0]  last;
        lane = b_lane[k];
        granules = (b_sop[k] ? 11'd0 : packet_count[lane]) + (b_stored[k] ? 11'(b_count[k]) : 11'd0);
        cut = b_tracked[k] & ((~b_sop[k] & packet_cut_seen[lane]) | ~b_stored[k]);
        packet_valid[k] <= b_on[k] & b_eop[k] & b_packet[k];
        packet_dropped[k] <= ~b_tracked[k];
        packet_cut[k] <= cut;
        packet_new_word[k] <= b_sop[k] ? b_new_word[k] : packet_new[lane];
        packet_granules[k] <= granules;
        packet_entry[k] <= b_sop[k] ? b_entry[k] : packet_entry_state[lane];
        if (b_on[k]) begin
          packet_count[lane] <= granules;
          packet_cut_seen[lane] <= cut;
          if (b_sop[k]) begin
            packet_new[lane] <= b_new_word[k];
            packet_entry_state[lane] <= b_entry[k];
          end
        end
        // Row marker: the row of the last granule stored of each finished packet with an entry
        last = b_stored[k] ? b_start[k] + 6'(b_count[k]) : b_start[k];
        if (b_on[k] && b_eop[k] && b_packet[k] && b_tracked[k]) begin
          closing[lane] = closing[lane] + COUNT'(1);
          marker_valid[lane] <= 1'b1;
          marker_row[lane] <= (last == 6'd0) ? b_sequence[k] - 9'd1
                            : (last > 6'd32) ? b_sequence[k] + 9'd1 : b_sequence[k];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        ended[lane] <= restart[lane] ? 9'd0 : ended[lane] + 9'(closing[lane]);
        marker_count[lane] <= ended[lane] + 9'(closing[lane]);
      end
    end
  end

  // DESCRIPTOR WRITE ROOM
  // Each file writes one descriptor a cycle, and with three CRC slots three may be formed, so a
  // file's write queue could overrun. The entries given and not yet written are therefore counted
  // per file and held to WRITE_LIMIT, the depth of a queue; a packet that finds no room gets no
  // entry, as when its descriptor region is full. The file of an entry is known a cycle after it is
  // given, so the entries of the last beat count against both files until then.
  if (WRITE_LIMIT == 0) begin : g_write_free
    assign write_room = (COUNT+1)'(SEGMENTS);
  end else begin : g_write_limit
    localparam int UNWRITTEN = $clog2(WRITE_LIMIT + 1);
    logic [1:0][UNWRITTEN-1:0] unwritten;

    always_ff @(posedge clk) begin
      if (rst) begin
        unwritten <= '0;
        write_room <= (WRITE_LIMIT > SEGMENTS) ? (COUNT+1)'(SEGMENTS) : (COUNT+1)'(WRITE_LIMIT);
      end else begin
        logic [COUNT-1:0]                 given;
        logic [1:0][UNWRITTEN-1:0]        pending;
        logic [UNWRITTEN:0]               left;
        logic [(1 << COUNT)-1:0][COUNT:0] room_after;
        given = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          given = given + lane_entries[lane];
        end
        for (int f = 0; f < 2; f++) begin
          pending[f] = unwritten[f] - UNWRITTEN'(desc_written[f]);
          for (int k = 0; k < SEGMENTS; k++) begin
            if (b_on[k] && b_sop[k] && b_tracked[k] && b_entry[k][0] == f[0]) begin
              pending[f] = pending[f] + UNWRITTEN'(1);
            end
          end
        end
        // The room after each possible count of this beat's entries is ready before the count.
        left = (UNWRITTEN+1)'(WRITE_LIMIT) - (UNWRITTEN+1)'((pending[0] > pending[1]) ? pending[0] : pending[1]);
        for (int e = 0; e < (1 << COUNT); e++) begin
          logic [UNWRITTEN:0] after;
          after = left - (UNWRITTEN+1)'(e);
          room_after[e] = (after > (UNWRITTEN+1)'(SEGMENTS)) ? (COUNT+1)'(SEGMENTS) : (COUNT+1)'(after);
        end
        unwritten <= pending;
        write_room <= room_after[given];
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      free_blocks[lane] <= {cfg_region_rows[lane], 1'b0} - halves_used[lane];
      free_desc[lane] <= cfg_desc_size[lane] - desc_used[lane];
    end
  end

endmodule
