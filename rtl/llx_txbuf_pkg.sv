// Sizes and records of the transmit buffer.
package llx_txbuf_pkg;

  // SIZES
  localparam int SEND_DEPTH = 16;  // packets handed over and not yet taken whole
  localparam int SEND_DEPTH_PAIRS = 32;  // the same with pairs, at two and three CRC slots
  localparam int GROUP_DEPTH = 6;  // descriptor groups of up to four
  localparam int GROUP_LIMIT = 2;  // groups queued while the generator may send
  localparam int PREFETCH = 3;  // descriptors per lane
  localparam int PREFETCH_PAIRS = 6;  // the same with pairs, at two and three CRC slots
  localparam int DESC_PER_TRANSFER = 4;  // descriptors of one lane in a generator transfer
  localparam int LOOKAHEAD = 48;  // granules of a packet present before it starts

  // Quarter rows held per macro. Eight reach full rate with mixed lengths at one CRC slot in the
  // staging model, but their pools left the left arm of the outline short of routing tracks, so
  // the pools hold six there. At two and three slots eight still let long runs of the transmit
  // buffer bench wait a few times, and ten did not.
  function automatic int pool_depth(input int crc_slots);
    return (crc_slots == 1) ? 6 : 10;
  endfunction

  // A quarter is the 128-bit word of one macro: four granules of a row. Quarter q of a row
  // lies in macro 4 * (q[2] ^ lane[0]) + q[1:0], so the quarters of a lane visit the eight
  // macros in turn.

  // DESCRIPTOR IN A LANE QUEUE
  typedef struct packed {
    logic [9:0]  need;      // rows that must be written, counted since reset
    logic        new_word;
    logic [10:0] length;
  } desc_t;

  // HANDED-OVER PACKET
  typedef struct packed {
    logic [2:0]  lane;
    logic [7:0]  row;        // row of the first granule
    logic [4:0]  offset;     // granule in that row
    logic [10:0] length;
    logic [9:0]  end_row;    // rows below it are free once the packet has gone
    logic        from_lane;  // the rest of the first quarter is in the lane register
    logic        follows;    // continues the packet before it in the send queue
  } packet_t;

endpackage
