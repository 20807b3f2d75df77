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

  // NEXT PART
  // The segments and end records of the next part are found a cycle ahead and registered, so that
  // the part leaves for the receive buffer straight from the head: the next part of this beat,
  // the first part of the next beat in the queue, or the first part of the beat coming in.
  logic        advance;
  logic        next_valid;
  rx_entry_t   next;
  logic [4:0]  next_first;
  logic        next_last;
  logic [15:0] next_in_part;
  logic [15:0] next_crc_end;

  assign advance = pop | ~head_valid;
  assign next_valid = ~advance | (count >= COUNT_BITS'(2)) | push;
  assign next = ~advance ? head : (count >= COUNT_BITS'(2)) ? entries[read_pointer + INDEX'(1)] : in_entry;
  assign next_first = advance ? 5'd0 : first_segment + 5'(CRC_SLOTS);
  assign next_last = next.one_part | (next_first + 5'(CRC_SLOTS) >= next.segments);

  always_comb begin
    for (int x = 0; x < GRANULES; x++) begin
      next_in_part[x] = next.one_part | ((next.segment[x] >= next_first) & (next.segment[x] < next_first + 5'(CRC_SLOTS)));
    end
  end

  assign next_crc_end = next.crc_end & next_in_part;

  // Output granule x belongs to the kept packet of wire granule x - 1.
  rx_segment_t [SEGMENTS-1:0]  segments;
  rx_ending_t [SEGMENTS-1:0]   endings;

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

      segments[k].valid = next_valid & |positions;
      segments[k].lane = running ? next.run_lane : lane;
      segments[k].first = first;
      segments[k].last = position;
      segments[k].sop = ~running | (next.run_index == 11'd1);
      segments[k].eop = |(last_hot & next.out_eop) | cut_running;

      endings[k].running = running;
      endings[k].ebp = |(last_hot & next.out_ebp);
      endings[k].cut = |(last_hot & next.out_cut) | cut_running;
      endings[k].crc = |(last_hot & next.out_crc);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_segment <= 5'd0;
      part_segments <= '0;
    end else begin
      first_segment <= next_first;
      part_segments <= segments;
    end
  end

  always_ff @(posedge clk) begin
    last <= next_last;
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
