// Constants shared by the units of the link-layer port.
package llx_pkg;

  // BEAT AND LANES
  localparam int LANES = 8;
  localparam int BEAT_BYTES = 64;
  localparam int GRANULES = 16;
  localparam int WORD_BITS = 1024;  // generator and analyzer word, one buffer row

  // CONTROL SYMBOLS
  localparam logic [7:0] SYM_IDLE = 8'hBC;
  localparam logic [7:0] SYM_SDP = 8'hFB;
  localparam logic [7:0] SYM_SLP = 8'h5C;
  localparam logic [7:0] SYM_EGP = 8'hFD;
  localparam logic [7:0] SYM_EBP = 8'hFE;

  // CRC POLYNOMIALS
  localparam logic [31:0] ICRC_POLY = 32'h04C11DB7;
  localparam logic [15:0] VCRC_POLY = 16'h100B;

  // FIXED LATENCIES
  localparam int TX_REQ_LATENCY = 14;  // pcs_tx_req edge to pcs_tx_valid edge
  localparam int TX_BUFFER_LATENCY = 12;  // buffer read to port
  localparam int RX_SPLIT_DEPTH = 4;
  localparam int TX_INFLIGHT_ROWS = 4;
  localparam int RX_CAP_DELAY = 2;  // receive port register to capture tap
  localparam int TX_CAP_DELAY = 1;  // capture tap to transmit port register

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_CONTROL = 16'h0008;
  localparam logic [15:0] REG_TIMESTAMP_LOW = 16'h000C;
  localparam logic [15:0] REG_TIMESTAMP_HIGH = 16'h0010;
  localparam logic [15:0] REG_FC_REFRESH_CYCLES = 16'h0014;
  localparam logic [15:0] REG_RX_MAX_BYTES = 16'h0018;
  localparam logic [15:0] REG_RX_FLUSH_CYCLES = 16'h001C;
  localparam logic [15:0] REG_RX_REGION = 16'h0020;
  localparam logic [15:0] REG_TX_REGION = 16'h0040;
  localparam logic [15:0] REG_RX_DESC_REGION = 16'h0060;
  localparam logic [15:0] REG_TX_DESC_REGION = 16'h0080;
  localparam logic [15:0] REG_RX_CREDIT = 16'h00A0;
  localparam logic [15:0] REG_TX_CREDIT = 16'h00C0;
  localparam logic [15:0] REG_STATS = 16'h0100;
  localparam logic [15:0] REG_CAP_CONTROL = 16'h0200;
  localparam logic [15:0] REG_SCRIPT = 16'h0300;
  localparam logic [31:0] BLOCK_ID = 32'h4C4C5850;

  // STATISTICS, in register order from REG_STATS
  localparam int STAT_RX_PACKETS = 0;
  localparam int STAT_RX_BAD_ICRC = 1;
  localparam int STAT_RX_BAD_VCRC = 2;
  localparam int STAT_RX_CUT = 3;
  localparam int STAT_RX_LINK_PACKETS = 4;
  localparam int STAT_RX_BAD_LINK = 5;
  localparam int STAT_RX_DROPPED = 6;
  localparam int STAT_RX_OVERFLOW = 7;
  localparam int STAT_TX_PACKETS = 8;
  localparam int STAT_TX_DROPPED = 9;
  localparam int STAT_TX_CORRUPTED = 10;
  localparam int STAT_TX_LINK_PACKETS = 11;
  localparam int STAT_CAP_RECORDS = 12;
  localparam int STAT_CAP_MISSED = 13;
  localparam int STATS = 14;

  // SCRIPT ENTRY
  localparam logic [3:0] STEP_END = 4'd0;
  localparam logic [3:0] STEP_INJECT = 4'd1;
  localparam logic [3:0] STEP_CREDIT = 4'd2;

  localparam logic [3:0] ACTION_DATA = 4'd1;
  localparam logic [3:0] ACTION_DATA_LATE = 4'd2;
  localparam logic [3:0] ACTION_ICRC = 4'd3;
  localparam logic [3:0] ACTION_VCRC = 4'd4;
  localparam logic [3:0] ACTION_DROP = 4'd5;
  localparam logic [3:0] ACTION_BAD_END = 4'd6;

endpackage
