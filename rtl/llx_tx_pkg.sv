// Constants of the transmit path's beat map.
package llx_tx_pkg;

  // WHAT CONTINUES FROM THE LAST BEAT
  localparam logic [1:0] CONT_DATA = 2'd1;  // a data packet
  localparam logic [1:0] CONT_LINK = 2'd2;  // the second granule of a flow control packet

  // GRANULE KINDS
  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_BODY = 3'd1;  // four data bytes
  localparam logic [2:0] KIND_START = 3'd2;  // SDP and three data bytes
  localparam logic [2:0] KIND_ICRC = 3'd3;  // last data byte and ICRC bytes 0 to 2
  localparam logic [2:0] KIND_LAST = 3'd4;  // ICRC byte 3, VCRC and EGP
  localparam logic [2:0] KIND_LAST_BAD = 3'd5;  // the same with EBP
  localparam logic [2:0] KIND_LINK = 3'd6;  // SLP and flow control bytes 0 to 2
  localparam logic [2:0] KIND_LINK_END = 3'd7;  // flow control byte 3, LPCRC and EGP

endpackage
