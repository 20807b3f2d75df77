// Sizes and records of the transmit buffer.
package llx_txbuf_pkg;

  // SIZES
  localparam int SEND_DEPTH = 8;  // scheduled packets not yet planned and walked
  localparam int SEGMENT_DEPTH = 4;
  localparam int REQUEST_DEPTH = 2;  // per bank
  localparam int GROUP_DEPTH = 8;  // descriptor groups of up to four
  localparam int GROUP_LIMIT = 4;  // groups queued while the generator may send
  localparam int PREFETCH = 4;  // descriptors per lane
  localparam int DESC_INFLIGHT = 16;  // four transfers of four descriptors

  // SCHEDULED PACKET
  typedef struct packed {
    logic [2:0]  lane;
    logic        drop;
    logic [10:0] length;
    logic [14:0] start;      // granule position in the lane region, counted since reset
    logic [7:0]  start_row;  // row of the start in the lane region
    logic [9:0]  end_row;    // rows below it are free once the packet has gone
    logic [6:0]  reads;      // half-words to read, without the one in the lane register
    logic        from_lane;  // the first half-word is in the lane register
    logic        follows;    // continues the previous packet of the queue in its lane
  } packet_t;

  // SEGMENT
  // A segment is the part of one half-word that a run of packets uses. The masks flag packet
  // starts and ends by granule of the half-word.
  typedef struct packed {
    logic        fresh;  // from the pool, else from the lane register (none at length 0)
    logic [2:0]  lane;
    logic        half;
    logic [3:0]  offset;
    logic [4:0]  length;
    logic        joins;  // continues the run of the fresh segment before it
    logic        copy;   // keeps the rest of the half-word in the lane register
    logic        free;
    logic [9:0]  free_row;
    logic [15:0] starts;
    logic [15:0] ends;
  } segment_t;

endpackage
