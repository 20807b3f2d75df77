// Staging of the transmit buffer: quarter pool, lane registers and the packet windows of a take.
module llx_txbuf_stage
  import llx_pkg::*;
  import llx_txbuf_pkg::*;
#(
  parameter int CRC_SLOTS = 1,
  localparam int POOL_DEPTH = pool_depth(CRC_SLOTS),
  localparam int ENTRY_BITS = $clog2(POOL_DEPTH)
) (
  input  logic                   clk,

  // MACRO OUTPUTS, HELD FOR THE CYCLE AFTER A READ
  input  logic [1:0][511:0]      read_data,
  input  logic [7:0]             capture,
  input  logic [7:0][ENTRY_BITS-1:0] capture_entry,
  input  logic [7:0][POOL_DEPTH-1:0] head_entry,   // one-hot

  // WINDOWS
  input  logic [1:0][2:0]        window_lane,
  input  logic [1:0][3:0]        window_slot,
  input  logic [1:0]             window_half,
  input  logic [1:0][3:0]        window_shift,
  input  logic [7:0]             window_rank,
  input  logic [1:0]             window_rest,
  input  logic [4:0]             stream_second,
  input  logic                   copy_valid,
  input  logic [1:0]             copy_quarter,
  input  logic [3:1]             copy_beyond,

  // THIRD WINDOW, WITH TWO OR THREE CRC SLOTS
  input  logic [4:0]             stream_third,
  input  logic [2:0]             third_lane,
  input  logic [3:0]             third_slot,
  input  logic                   third_half,
  input  logic [3:0]             third_shift,
  input  logic [7:0][1:0]        third_rank,
  input  logic                   third_rest,
  input  logic                   copy_second_valid,
  input  logic [1:0]             copy_second_quarter,

  // SEND STREAM, PLACED ON THE WIRE GRANULES OF THE BEAT
  output logic [511:0]           stream_data
);

  // POOL
  // Entry e of macro m holds a quarter row as read; the macro number is 4 * bank + quarter.
  logic [7:0][POOL_DEPTH-1:0][3:0][31:0] pool;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      for (int e = 0; e < POOL_DEPTH; e++) begin
        if (capture[m] && capture_entry[m] == ENTRY_BITS'(e)) begin
          pool[m][e] <= read_data[m / 4][128 * (m % 4) +: 128];
        end
      end
    end
  end

  // LANE REGISTERS
  // Granules 1 to 3 of the quarter in which the last packet of a lane ended.
  logic [LANES-1:0][3:1][31:0] rest;

  // WINDOWS
  // The second window starts after the head's last stored granule and its two end granules,
  // so on wire granule 3 or later. Slot p of a window is granule p of a half-word. From its first slot on, a window holds the
  // half-word of the packet's next granule, and below it the next half-word, which lies in the
  // other bank. The second window's quarters wait behind those of the head on the macros that
  // both use. The rotation then puts the packet's next granule on its wire granule.
  logic [1:0][15:0][31:0] merged;
  logic [1:0][15:0][31:0] placed;
  logic [1:0][3:1][31:0]  window_rest_data;

  function automatic logic [POOL_DEPTH-1:0] entry_after(input logic [POOL_DEPTH-1:0] entry, input logic rank);
    return rank ? {entry[POOL_DEPTH-2:0], entry[POOL_DEPTH-1]} : entry;
  endfunction

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      window_rest_data[w] = rest[window_lane[w]];
      for (int p = 0; p < 16; p++) begin
        logic       next;
        logic [2:0] macro;
        logic       rank;
        logic [POOL_DEPTH-1:0] entry;
        next = 4'(p) < window_slot[w];
        macro = {window_half[w] ^ next ^ window_lane[w][0], 2'(p / 4)};
        rank = (w == 1) && window_rank[macro];
        entry = entry_after(head_entry[macro], rank);
        merged[w][p] = '0;
        for (int e = 0; e < POOL_DEPTH; e++) begin
          merged[w][p] = merged[w][p] | (pool[macro][e][p % 4] & {32{entry[e]}});
        end
        if (window_rest[w] && !next && 2'(p / 4) == window_slot[w][3:2] && p % 4 != 0) begin
          merged[w][p] = window_rest_data[w][p % 4];
        end
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_window
    llx_txbuf_rotate #(.WIDTH(32)) u_rotate (
      .data_in  (merged[w]),
      .amount   (window_shift[w]),
      .data_out (placed[w])
    );
  end

  logic [15:0][31:0] placed_two;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      placed_two[g] = (g >= 3 && 5'(g) >= stream_second) ? placed[1][g] : placed[0][g];
    end
  end

  // LANE REGISTER COPIES
  // The rest of the head's last quarter: in its window, or a half-word on, in the other bank.
  logic [3:1][31:0] copy;
  logic [2:0]       beyond_macro;

  always_comb begin
    logic [3:0][31:0] beyond;
    beyond_macro = {~window_half[0] ^ window_lane[0][0], copy_quarter};
    beyond = '0;
    for (int e = 0; e < POOL_DEPTH; e++) begin
      beyond = beyond | (pool[beyond_macro][e] & {128{head_entry[beyond_macro][e]}});
    end
    for (int o = 1; o < 4; o++) begin
      copy[o] = copy_beyond[o] ? beyond[o] : merged[0][4 * copy_quarter + 4'(o)];
    end
  end

  // The second packet's copy is the later one when both packets are of one lane.
  logic [3:1][31:0] copy_second;

  always_comb begin
    for (int o = 1; o < 4; o++) begin
      copy_second[o] = merged[1][4 * copy_second_quarter + 4'(o)];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (copy_valid && window_lane[0] == 3'(lane)) begin
        rest[lane] <= copy;
      end
      if (CRC_SLOTS > 1 && copy_second_valid && window_lane[1] == 3'(lane)) begin
        rest[lane] <= copy_second;
      end
    end
  end

  // THIRD WINDOW
  // It takes the rest of its first quarter from the copies of this take when the head or the
  // second packet of its lane ends in it, since the lane register only loads at the next edge.
  if (CRC_SLOTS > 1) begin : g_third
    logic [15:0][31:0] third_merged;
    logic [15:0][31:0] third_placed;
    logic [3:1][31:0]  third_rest_data;

    always_comb begin
      third_rest_data = rest[third_lane];
      if (copy_valid && window_lane[0] == third_lane) begin
        third_rest_data = copy;
      end
      if (copy_second_valid && window_lane[1] == third_lane) begin
        third_rest_data = copy_second;
      end
      for (int p = 0; p < 16; p++) begin
        logic       next;
        logic [2:0] macro;
        logic [POOL_DEPTH-1:0] entry;
        next = 4'(p) < third_slot;
        macro = {third_half ^ next ^ third_lane[0], 2'(p / 4)};
        entry = head_entry[macro];
        for (int r = 0; r < 2; r++) begin
          if (third_rank[macro] > 2'(r)) begin
            entry = {entry[POOL_DEPTH-2:0], entry[POOL_DEPTH-1]};
          end
        end
        third_merged[p] = '0;
        for (int e = 0; e < POOL_DEPTH; e++) begin
          third_merged[p] = third_merged[p] | (pool[macro][e][p % 4] & {32{entry[e]}});
        end
        if (third_rest && !next && 2'(p / 4) == third_slot[3:2] && p % 4 != 0) begin
          third_merged[p] = third_rest_data[p % 4];
        end
      end
    end

    llx_txbuf_rotate #(.WIDTH(32)) u_rotate (
      .data_in  (third_merged),
      .amount   (third_shift),
      .data_out (third_placed)
    );

    always_comb begin
      for (int g = 0; g < 16; g++) begin
        stream_data[32*g +: 32] = (5'(g) >= stream_third) ? third_placed[g] : placed_two[g];
      end
    end
  end else begin : g_two
    assign stream_data = placed_two;
  end

endmodule
