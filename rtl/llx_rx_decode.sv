// Control symbols and header fields of a receive beat.
module llx_rx_decode
  import llx_pkg::*;
  import llx_rx_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [511:0]      in_data,
  input  logic [63:0]       in_ctrl,
  input  logic              cfg_rx_enable,
  input  logic [10:0]       max_index,        // last granule index that a packet may reach
  input  logic [15:0][4:0]  max_cut,          // cut position at max_index, per slot
  output rx_decoded_t       out,
  output logic [511:0]      out_data
);

  rx_decoded_t  decoded;
  logic         decoded_valid;
  logic [511:0] data_n;                       // the beat, inverted

  // SYMBOLS
  logic [15:0]       sdp;
  logic [15:0]       slp;
  logic [15:0]       start;
  logic [15:0]       egp;
  logic [15:0]       ebp;
  logic [15:0]       endsym;
  logic [15:0]       lane_ok;
  logic [15:0][10:0] pktlen;                  // PktLen of an SDP in the granule before

  for (genvar g = 0; g < GRANULES; g++) begin : symbol
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic [7:0] byte2;
    logic [7:0] byte3;

    assign byte0 = in_data[32*g +: 8];
    assign byte1 = in_data[32*g+8 +: 8];
    assign byte2 = in_data[32*g+16 +: 8];
    assign byte3 = in_data[32*g+24 +: 8];

    assign sdp[g] = in_ctrl[4*g] & (byte0 == SYM_SDP);
    assign slp[g] = in_ctrl[4*g] & (byte0 == SYM_SLP);
    assign egp[g] = in_ctrl[4*g+3] & (byte3 == SYM_EGP);
    assign ebp[g] = in_ctrl[4*g+3] & (byte3 == SYM_EBP);
    assign lane_ok[g] = ~byte1[7];
    assign pktlen[g] = {byte1[2:0], byte2};
  end

  assign start = sdp | slp;
  assign endsym = egp | ebp;

  // LENGTH CUTS
  // A packet is cut at granule index min(max(PktLen, 1), max_index) unless it ends there.
  // Its ICRC end lies one granule before that cut when PktLen is 6 or more and within the
  // limit. Slot i is a start in granule i - 1, so slot 0 reads granule 0.
  logic [15:0][4:0] cut;
  logic [15:0]      icrc;

  for (genvar i = 0; i < GRANULES; i++) begin : slot
    logic [10:0] length;
    logic        bounded;
    logic        near;
    logic [4:0]  position;

    assign length = (pktlen[i] == 11'd0) ? 11'd1 : pktlen[i];
    assign bounded = pktlen[i] <= max_index;
    assign near = length <= 11'(31 - i);
    assign position = 5'(length[4:0] + 5'(i) - 5'd1);
    assign cut[i] = bounded ? (near ? position : FAR) : max_cut[i];
    assign icrc[i] = bounded & (pktlen[i] >= 11'd6);
  end

  // NEXT DELIMITERS
  logic [16:0][4:0] start_from;               // first start at granule x or later
  logic [15:0][4:0] end_from;

  always_comb begin
    for (int x = 0; x < GRANULES; x++) begin
      start_from[x] = lowest(start & (16'hFFFF << x));
      end_from[x] = lowest(endsym & (16'hFFFF << x));
    end
    start_from[16] = NONE;
  end

  // LAST START
  logic [4:0]  last_position;
  logic [3:0]  last_start;
  logic [10:0] last_pktlen;

  assign last_position = highest(start);
  assign last_start = last_position[3:0];
  logic [15:0][10:0] pktlen_after;             // PktLen of an SDP in the granule

  always_comb begin
    for (int s = 0; s < GRANULES - 1; s++) begin
      pktlen_after[s] = pktlen[s+1];
    end
    pktlen_after[15] = 11'd0;
  end

  assign last_pktlen = pktlen_after[last_start];

  // DECODE REGISTER
  // The data stage follows the input register every cycle, so while a new beat is in
  // the input register this stage still holds the beat before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    decoded.valid <= in_valid;
    data_n <= ~in_data;
    decoded.sdp <= sdp;
    decoded.start <= start;
    decoded.endsym <= endsym;
    decoded.ebp <= ebp;
    decoded.stored <= sdp & lane_ok & ~endsym & {16{cfg_rx_enable}};
    decoded.dropped <= sdp & (~lane_ok | endsym | {16{~cfg_rx_enable}});
    decoded.cut <= cut;
    decoded.icrc <= icrc;
    decoded.next_start <= start_from[16:1];
    decoded.first_start <= start_from[0];
    decoded.next_end <= end_from;
    decoded.any_start <= |start;
    decoded.last_start <= last_start;
    decoded.last_sdp <= sdp[last_start];
    decoded.last_pktlen <= last_pktlen;
  end

  // A copy register takes the inverted output of the register before it, so each holds the beat
  // with the other polarity and neither needs an inverter.
  always_comb begin
    out = decoded;
    out.valid = decoded_valid;
  end

  assign out_data = ~data_n;

endmodule
