// Constants of the transmit path's beat map.
package llx_tx_pkg;

  // WHAT CONTINUES FROM THE LAST BEAT
  localparam logic [1:0] CONT_DATA = 2'd1;  // a data packet
  localparam logic [1:0] CONT_LINK = 2'd2;  // the second granule of a flow control packet

  // GRANULE KINDS
  localparam logic [3:0] KIND_IDLE = 4'd0;
  localparam logic [3:0] KIND_BODY = 4'd1;  // four data bytes
  localparam logic [3:0] KIND_START = 4'd2;  // SDP and three data bytes
  localparam logic [3:0] KIND_ICRC = 4'd3;  // last data byte and ICRC bytes 0 to 2
  localparam logic [3:0] KIND_LAST = 4'd4;  // ICRC byte 3, VCRC and EGP
  localparam logic [3:0] KIND_LAST_BAD = 4'd5;  // the same with EBP
  localparam logic [3:0] KIND_LINK = 4'd6;  // SLP and flow control bytes 0 to 2
  localparam logic [3:0] KIND_LINK_END = 4'd7;  // flow control byte 3, LPCRC and EGP
  localparam logic [3:0] KIND_LINK_2 = 4'd8;  // the same of the second flow control packet
  localparam logic [3:0] KIND_LINK_END_2 = 4'd9;
  localparam logic [3:0] KIND_LINK_TAIL = 4'd10;  // the end of one that began in the last beat

endpackage
