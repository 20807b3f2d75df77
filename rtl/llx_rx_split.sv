// Split queue: hands each beat to the CRC engine and the receive buffer in parts that hold at most CRC_SLOTS ends.
module llx_rx_split
  import llx_pkg::*;
  import llx_rx_pkg::*;
#(
  parameter int CRC_SLOTS = 2,
  parameter int DEPTH = 4                               // beats, a power of two
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         in_valid,
  input  rx_entry_t                    in_entry,
  input  logic [511:0]                 in_data,
  output logic                         drop,             // the beat finds the queue full
  output logic                         waiting,          // a beat stays in the queue past this cycle
  output logic                         crc_valid,
  output logic [511:0]                 crc_icrc_data,
  output logic [511:0]                 crc_vcrc_data,
  output logic [15:0]                  crc_start,
  output logic [15:0]                  crc_end,
  output logic                         part_valid,
  output logic                         part_last,        // last part of its beat
  output logic [511:0]                 part_data,
  output rx_segment_t [CRC_SLOTS:0]    part_segments,
  output rx_ending_t [CRC_SLOTS:0]     part_endings,
  output logic [10:0]                  part_run_index
);

  localparam int SEGMENTS = CRC_SLOTS + 1;
  localparam int INDEX = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int LOST = 32;                             // packets of lost beats awaiting their records
  localparam int LOST_INDEX = $clog2(LOST);

  function automatic logic [3:0] encode(logic [15:0] onehot);
    logic [3:0] position;
    for (int b = 0; b < 4; b++) begin
      position[b] = 1'b0;
      for (int x = 0; x < GRANULES; x++) begin
        if (((x >> b) & 1) == 1) begin
          position[b] = position[b] | onehot[x];
        end
      end
    end
    return position;
  endfunction

  // QUEUE
  // A ring of beats; each entry is written once and read by the head pointer. A beat within the
  // limits goes in one part, any other in parts of CRC_SLOTS segments, which cannot hold more ends.
  // The data is held inverted, taken from the inverted output of the register before.
  rx_entry_t               entries [DEPTH];
  logic [511:0]            data_n [DEPTH];
  logic [511:0]            head_data;
  logic [INDEX-1:0]        read_pointer;
  logic [INDEX-1:0]        write_pointer;
  logic [INDEX-1:0]        tail_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [4:0]              first_segment;         // of the part at the head
  logic                    last;
  rx_entry_t               head;
  logic                    head_valid;
  logic                    pop;
  logic                    full;
  logic                    push;
  logic                    tail_running;

  assign head = entries[read_pointer];
  assign head_data = ~data_n[read_pointer];
  // Whether the queue holds a beat is kept in a register of its own, beside the count.
  logic                    present;

  assign head_valid = present;
  assign pop = head_valid & last;
  assign full = (count == COUNT_BITS'(DEPTH)) & ~pop;
  assign push = in_valid & ~full;
  assign drop = in_valid & full;
  assign waiting = count > COUNT_BITS'(pop);

  // A lost beat cuts the packet that runs into it at the end of the last kept beat.
  assign tail_pointer = write_pointer - INDEX'(1);
  assign tail_running = entries[tail_pointer].out_valid[15] & ~entries[tail_pointer].out_eop[15];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      present <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      present <= count + COUNT_BITS'(push) - COUNT_BITS'(pop) != '0;
      read_pointer <= read_pointer + INDEX'(pop);
      write_pointer <= write_pointer + INDEX'(push);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == INDEX'(i)) begin
        entries[i] <= in_entry;
        data_n[i] <= ~in_data;
      end else if (drop && tail_pointer == INDEX'(i)) begin
        entries[i].cut_at_end <= 1'b1;
        if (tail_running) begin
          entries[i].one_part <= entries[i].one_part_cut;
        end
      end
    end
  end

  // LOST PACKETS
  // Each packet that starts in a lost beat still gets a record, cut with nothing stored. Their
  // lanes wait in a ring, in wire order, and the tail entry counts those that follow it; its parts
  // then go on with parts of such packets before the queue moves on.
  // The lost beat's start flags and lanes are held for a cycle and written to the ring from there,
  // because the ranks and the write do not fit in the cycle of the drop. A drop never comes with a
  // pop, so the count a cycle later still gives the room that the beat found. With a DEPTH of two or
  // more the entry it follows is not the head, and cannot become the head before the write lands.
  logic [LOST-1:0][2:0]        lost_lane;
  logic [LOST_INDEX-1:0]       lost_write;
  logic [LOST_INDEX-1:0]       lost_read;             // first lost packet of the head entry
  logic [LOST_INDEX:0]         lost_count;
  logic [DEPTH-1:0][LOST_INDEX:0] lost_after;         // lost packets that follow each entry
  logic [15:0][4:0]            lost_rank;             // starts of the held beat before each granule
  logic [LOST_INDEX:0]         lost_taken;            // of the held beat, as many as the ring takes
  logic [LOST_INDEX:0]         lost_freed;
  logic [LOST_INDEX:0]         lost_starts;
  logic [LOST_INDEX:0]         lost_room;
  logic                        lost_pending;          // the held beat adds to its entry this cycle
  logic [LOST-1:0]             lost_fill;
  logic [LOST-1:0][2:0]        lost_source;

  logic                        lost_running;          // started in granule 15 of the beat before

  // A packet whose SDP is in granule 15 has no stored granule before the next beat, so it is
  // counted as the first start of that beat when the beat is lost.
  assign lost_running = in_entry.run_stored & (in_entry.run_index == 11'd1);

  // Held lost beat
  logic                        dropped_valid;
  logic                        dropped_running;
  logic [2:0]                  dropped_run_lane;
  logic [15:0]                 dropped_start;
  logic [15:0][2:0]            dropped_lane;
  logic [INDEX-1:0]            dropped_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_valid <= 1'b0;
    end else begin
      dropped_valid <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      dropped_running <= lost_running;
      dropped_run_lane <= in_entry.run_lane;
      dropped_start <= in_entry.crc_start;
      dropped_lane <= in_entry.lane;
      dropped_entry <= tail_pointer;
    end
  end

  assign lost_room = (LOST_INDEX+1)'(LOST) - lost_count;

  // Ranks by a log-depth prefix count
  always_comb begin
    logic [15:0][4:0] sum;
    for (int g = 0; g < GRANULES; g++) begin
      sum[g] = 5'(dropped_start[g]);
    end
    for (int level = 0; level < 4; level++) begin
      for (int g = GRANULES - 1; g >= (1 << level); g--) begin
        sum[g] = sum[g] + sum[g - (1 << level)];
      end
    end
    for (int g = 0; g < GRANULES; g++) begin
      lost_rank[g] = 5'(dropped_running) + ((g == 0) ? 5'd0 : sum[g-1]);
    end
    lost_starts = (LOST_INDEX+1)'(sum[GRANULES-1]) + (LOST_INDEX+1)'(dropped_running);
    if (!dropped_valid) begin
      lost_taken = '0;
    end else if (lost_starts > lost_room) begin
      lost_taken = lost_room;
    end else begin
      lost_taken = lost_starts;
    end
  end

  // The room is zero only at a count of LOST, which its top bit shows.
  assign lost_pending = dropped_valid & (|dropped_start | dropped_running) & ~lost_count[LOST_INDEX];

  // Ring writes
  // Each ring entry looks for the start whose rank is its distance from the write pointer.
  always_comb begin
    for (int e = 0; e < LOST; e++) begin
      logic [LOST_INDEX-1:0] offset;
      offset = LOST_INDEX'(e) - lost_write;
      lost_fill[e] = dropped_valid & ((LOST_INDEX+1)'(offset) < lost_starts)
                   & ((LOST_INDEX+1)'(offset) < lost_room);
      lost_source[e] = dropped_run_lane & {3{dropped_running & (offset == '0)}};
      for (int g = 0; g < GRANULES; g++) begin
        lost_source[e] = lost_source[e]
                       | (dropped_lane[g] & {3{dropped_start[g] & (lost_rank[g] == 5'(offset))}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LOST; e++) begin
      if (lost_fill[e]) begin
        lost_lane[e] <= lost_source[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_write <= '0;
      lost_read <= '0;
      lost_count <= '0;
      lost_after <= '0;
    end else begin
      lost_write <= lost_write + LOST_INDEX'(lost_taken);
      lost_read <= lost_read + LOST_INDEX'(lost_freed);
      lost_count <= lost_count + lost_taken - lost_freed;
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_pointer == INDEX'(i)) begin
          lost_after[i] <= '0;
        end else if (dropped_valid && dropped_entry == INDEX'(i)) begin
          lost_after[i] <= lost_after[i] + lost_taken;
        end
      end
    end
  end

  // NEXT PART
  // The segments and end records of the next part are found a cycle ahead and registered, so that
  // the part leaves for the receive buffer straight from the head: the next part of this beat,
  // the first part of the next beat in the queue, or the first part of the beat coming in. After
  // the last part of a beat come the parts of the lost packets that follow it, if any.
  logic        advance;
  logic        next_valid;
  rx_entry_t   next;
  logic [4:0]  next_first;
  logic        next_last;
  logic [15:0] next_in_part;
  logic [15:0] next_crc_end;
  logic        real_last;                              // the head part is the beat's last
  logic        lost_part;                              // the head part holds lost packets
  logic [LOST_INDEX:0] lost_done;                      // lost packets of the head entry given out
  logic [LOST_INDEX:0] head_lost;
  logic [LOST_INDEX:0] next_lost_after;
  logic        next_lost_part;
  logic [LOST_INDEX:0] next_lost_base;
  logic        next_lost_held;
  logic        next_entry_last;

  assign advance = pop | ~head_valid;
  assign next_valid = ~advance | (count >= COUNT_BITS'(2)) | push;
  assign next = ~advance ? head : (count >= COUNT_BITS'(2)) ? entries[read_pointer + INDEX'(1)] : in_entry;
  assign next_first = advance ? 5'd0 : first_segment + 5'(CRC_SLOTS);
  assign next_last = next.one_part | (next_first + 5'(CRC_SLOTS) >= next.segments);

  assign head_lost = lost_after[read_pointer];
  assign next_lost_after = ~advance ? head_lost
                         : (count >= COUNT_BITS'(2)) ? lost_after[read_pointer + INDEX'(1)] : '0;
  assign next_lost_part = ~advance & (lost_part | real_last);
  assign next_lost_base = lost_part ? lost_done : '0;
  // The entry after the head can still wait for the held beat's count, which is not yet in lost_after.
  assign next_lost_held = advance & (count >= COUNT_BITS'(2)) & lost_pending
                        & (dropped_entry == read_pointer + INDEX'(1));
  assign next_entry_last = next_lost_part ? (next_lost_base + (LOST_INDEX+1)'(CRC_SLOTS) >= head_lost)
                                          : next_last & (next_lost_after == '0) & ~next_lost_held;
  assign lost_freed = pop ? head_lost : '0;

  always_comb begin
    for (int x = 0; x < GRANULES; x++) begin
      next_in_part[x] = ~next_lost_part & (next.one_part | ((next.segment[x] >= next_first)
                                                          & (next.segment[x] < next_first + 5'(CRC_SLOTS))));
    end
  end

  assign next_crc_end = next.crc_end & next_in_part;

  // Output granule x belongs to the kept packet of wire granule x - 1.
  rx_segment_t [SEGMENTS-1:0]  segments;
  rx_ending_t [SEGMENTS-1:0]   endings;
  rx_segment_t [SEGMENTS-1:0]  beat_segments;
  rx_ending_t [SEGMENTS-1:0]   beat_endings;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      logic [15:0] positions;
      logic [15:0] first_hot;
      logic [15:0] last_hot;
      logic [2:0]  lane;
      logic        running;
      logic        cut_running;
      logic [3:0]  first;
      logic [3:0]  position;
      for (int x = 0; x < GRANULES; x++) begin
        logic [4:0] segment;
        segment = (x == 0) ? 5'd0 : next.segment[x-1];
        positions[x] = next.out_valid[x] & (segment == next_first + 5'(k)) & (next.one_part | (k < CRC_SLOTS));
      end
      first_hot = positions & ~(positions << 1);
      last_hot = positions & ~(positions >> 1);
      running = (k == 0) & next.run_stored & (next_first == 5'd0);
      lane = 3'd0;
      for (int x = 1; x < GRANULES; x++) begin
        lane = lane | (next.lane[x-1] & {3{first_hot[x]}});
      end
      cut_running = next_last & next.cut_at_end & next.out_valid[15] & ~next.out_eop[15] & last_hot[15];
      first = encode(first_hot);
      position = encode(last_hot);

      beat_segments[k].valid = next_valid & |positions;
      beat_segments[k].lane = running ? next.run_lane : lane;
      beat_segments[k].first = first;
      beat_segments[k].last = position;
      beat_segments[k].sop = ~running | (next.run_index == 11'd1);
      beat_segments[k].eop = |(last_hot & next.out_eop) | cut_running;
      beat_segments[k].empty = 1'b0;

      beat_endings[k].running = running;
      beat_endings[k].ebp = |(last_hot & next.out_ebp);
      beat_endings[k].cut = |(last_hot & next.out_cut) | cut_running;
      beat_endings[k].crc = |(last_hot & next.out_crc);
    end
  end

  // A part of lost packets: one empty segment each, in wire order, at rising positions
  rx_segment_t [SEGMENTS-1:0]  lost_segments;

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      logic [LOST_INDEX:0] index;
      index = next_lost_base + (LOST_INDEX+1)'(k);
      lost_segments[k].valid = (k < CRC_SLOTS) & (index < head_lost);
      lost_segments[k].lane = lost_segments[k].valid ? lost_lane[lost_read + LOST_INDEX'(index)] : 3'd0;
      lost_segments[k].first = 4'(k);
      lost_segments[k].last = 4'(k);
      lost_segments[k].sop = 1'b1;
      lost_segments[k].eop = 1'b1;
      lost_segments[k].empty = 1'b1;
    end
  end

  always_comb begin
    segments = next_lost_part ? lost_segments : beat_segments;
    for (int k = 0; k < SEGMENTS; k++) begin
      endings[k] = next_lost_part ? '{running: 1'b0, ebp: 1'b0, cut: 1'b1, crc: 1'b0} : beat_endings[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_segment <= 5'd0;
      part_segments <= '0;
      lost_part <= 1'b0;
      real_last <= 1'b0;
    end else begin
      first_segment <= next_first;
      part_segments <= segments;
      lost_part <= next_lost_part;
      real_last <= next_last & ~next_lost_part;
    end
  end

  always_ff @(posedge clk) begin
    last <= next_entry_last;
    lost_done <= next_lost_base + (LOST_INDEX+1)'(CRC_SLOTS);
    part_endings <= endings;
    part_run_index <= next.run_index;
  end

  assign part_valid = head_valid;
  assign part_last = last;
  assign part_data = head_data;

  // CRC ENGINE INPUTS
  // The engine registers its inputs, so the part is masked straight from the queue head, with
  // masks found a cycle ahead. Bytes outside the ICRC coverage are zeroed, and VL and Resv8a
  // (byte 1 of the SDP granule and of the fourth granule) are forced to ones in the ICRC copy.
  logic [15:0] resv;
  logic [15:0] cover_first;
  logic [15:0] cover_rest;
  logic [15:0] force_lane;
  logic [15:0] force_resv;

  always_comb begin
    for (int x = 0; x < GRANULES; x++) begin
      if (x >= 3) begin
        resv[x] = next.crc_start[x-3] & ~next.start[x-2] & ~next.start[x-1] & ~next.start[x];
      end else begin
        resv[x] = next.run_stored & (next.run_index == 11'(3 - x)) & ~|(next.start & 16'((32'h2 << x) - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GRANULES; g++) begin
      cover_first[g] <= ((next.covered[g] & ~next.crc_start[g]) | next.crc_end[g]) & next_in_part[g];
      cover_rest[g] <= next.covered[g] & next_in_part[g];
      force_lane[g] <= next.crc_start[g] & next_in_part[g];
      force_resv[g] <= resv[g] & next.covered[g] & next_in_part[g];
    end
    crc_end <= next_crc_end;
  end

  assign crc_valid = head_valid;
  assign crc_start = force_lane;

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      crc_vcrc_data[32*g +: 8] = head_data[32*g +: 8] & {8{cover_first[g]}};
      crc_vcrc_data[32*g+8 +: 24] = head_data[32*g+8 +: 24] & {24{cover_rest[g]}};
      crc_icrc_data[32*g +: 32] = crc_vcrc_data[32*g +: 32];
      crc_icrc_data[32*g+8 +: 8] = crc_vcrc_data[32*g+8 +: 8] | {{4{force_lane[g]}}, 4'h0} | {8{force_resv[g]}};
    end
  end

endmodule
