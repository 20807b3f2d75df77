// Split queue: hands each beat to the CRC engine in parts that hold at most CRC_SLOTS ends.
module llx_rx_split
  import llx_pkg::*;
  import llx_rx_pkg::*;
#(
  parameter int CRC_SLOTS = 2
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  rx_entry_t     in_entry,
  output logic          drop,                 // the beat finds the queue full
  output logic          crc_valid,
  output logic [511:0]  crc_icrc_data,
  output logic [511:0]  crc_vcrc_data,
  output logic [15:0]   crc_start,
  output logic [15:0]   crc_end,
  output logic          part_valid,
  output rx_part_t      part,
  output logic [CRC_SLOTS:0][15:0] part_positions  // output granules of segment k of the part
);

  localparam int DEPTH = RX_SPLIT_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // QUEUE
  // Entry 0 is the beat being split. A beat within the limits goes in one part; any
  // other beat goes in parts of CRC_SLOTS segments, which cannot hold more ends.
  rx_entry_t               entries [DEPTH];
  logic [COUNT_BITS-1:0]   count;
  logic [4:0]              first_segment;
  logic [4:0]              next_segment;
  logic [15:0]             in_part;           // wire granules of the part
  logic                    last;              // the part is the last of the head
  rx_entry_t               head;
  logic                    head_valid;
  logic                    pop;
  logic                    full;
  logic                    push;
  logic [COUNT_BITS-1:0]   slot;
  rx_entry_t               tail;
  logic                    tail_running;

  assign head = entries[0];
  assign head_valid = count != '0;

  assign pop = head_valid & last;
  assign full = (count == COUNT_BITS'(DEPTH)) & ~pop;
  assign push = in_valid & ~full;
  assign drop = in_valid & full;
  assign slot = count - COUNT_BITS'(pop);

  // A lost beat cuts the packet that runs into it at the end of the last kept beat.
  assign tail = entries[DEPTH-1];
  assign tail_running = tail.out_valid[15] & ~tail.out_eop[15];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      first_segment <= 5'd0;
      next_segment <= 5'(CRC_SLOTS);
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (pop) begin
        first_segment <= 5'd0;
        next_segment <= 5'(CRC_SLOTS);
      end else if (head_valid) begin
        first_segment <= next_segment;
        next_segment <= next_segment + 5'(CRC_SLOTS);
      end
    end
  end

  // The granules of the next part, and whether it is the last, are found a cycle ahead,
  // off the paths into the engine and the queue: the first part of the next head, or
  // the next part of this one.
  rx_entry_t next_head;

  assign next_head = (count >= COUNT_BITS'(2)) ? entries[1] : in_entry;

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      last <= next_head.one_part | (next_head.segments <= 5'(CRC_SLOTS));
    end else begin
      last <= head.one_part | (next_segment + 5'(CRC_SLOTS) >= head.segments);
    end
    for (int x = 0; x < GRANULES; x++) begin
      if (pop || !head_valid) begin
        in_part[x] <= next_head.one_part | (next_head.segment[x] < 5'(CRC_SLOTS));
      end else begin
        in_part[x] <= (head.segment[x] >= next_segment) & (head.segment[x] < next_segment + 5'(CRC_SLOTS));
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    if (i < DEPTH - 1) begin : inner
      always_ff @(posedge clk) begin
        if (push && slot == COUNT_BITS'(i)) begin
          entries[i] <= in_entry;
        end else if (pop) begin
          entries[i] <= entries[i+1];
        end
      end
    end else begin : outer
      always_ff @(posedge clk) begin
        if (push && slot == COUNT_BITS'(i)) begin
          entries[i] <= in_entry;
        end else if (drop) begin
          entries[i].cut_at_end <= 1'b1;
          if (tail_running) begin
            entries[i].one_part <= tail.one_part_cut;
          end
        end
      end
    end
  end

  // CRC ENGINE INPUTS
  // The engine registers its inputs, so the part is masked straight from the queue head.
  // Bytes outside the ICRC coverage are zeroed, and VL and Resv8a (byte 1 of the SDP
  // granule and of the fourth granule) are forced to ones in the ICRC copy.
  logic [15:0] resv;

  always_comb begin
    for (int x = 0; x < GRANULES; x++) begin
      if (x >= 3) begin
        resv[x] = head.crc_start[x-3] & ~head.start[x-2] & ~head.start[x-1] & ~head.start[x];
      end else begin
        resv[x] = head.run_stored & (head.run_index == 11'(3 - x)) & ~|(head.start & 16'((32'h2 << x) - 1));
      end
    end
  end

  assign crc_valid = head_valid;
  assign crc_start = head.crc_start & in_part;
  assign crc_end = head.crc_end & in_part;

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      logic cover_first;
      logic cover_rest;
      cover_first = ((head.covered[g] & ~head.crc_start[g]) | head.crc_end[g]) & in_part[g];
      cover_rest = head.covered[g] & in_part[g];
      crc_vcrc_data[32*g +: 8] = head.data[32*g +: 8] & {8{cover_first}};
      crc_vcrc_data[32*g+8 +: 24] = head.data[32*g+8 +: 24] & {24{cover_rest}};
      crc_icrc_data[32*g +: 32] = crc_vcrc_data[32*g +: 32];
      crc_icrc_data[32*g+8 +: 8] = crc_vcrc_data[32*g+8 +: 8] | {{4{crc_start[g]}}, 4'h0}
                                 | {8{resv[g] & cover_rest}};
    end
  end

  // PART REGISTER
  // Output granule x belongs to the kept packet of wire granule x - 1.
  logic [CRC_SLOTS:0][15:0] positions;

  always_comb begin
    for (int k = 0; k < CRC_SLOTS + 1; k++) begin
      for (int x = 0; x < GRANULES; x++) begin
        logic [4:0] segment;
        segment = (x == 0) ? 5'd0 : head.segment[x-1];
        positions[k][x] = head.out_valid[x] & (segment == first_segment + 5'(k)) & (head.one_part | (k < CRC_SLOTS));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      part.data <= head.data;
      part.crc_end <= crc_end;
      part_positions <= positions;
      part.out_eop <= head.out_eop;
      part.out_ebp <= head.out_ebp;
      part.out_cut <= head.out_cut;
      part.out_crc <= head.out_crc;
      part.run_first <= head.run_stored & (first_segment == 5'd0);
      part.run_lane <= head.run_lane;
      part.run_index <= head.run_index;
      part.last <= last;
      part.cut_running <= last & head.cut_at_end & head.out_valid[15] & ~head.out_eop[15];
    end
  end

endmodule
