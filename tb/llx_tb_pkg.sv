`timescale 1ns/1ps

package llx_tb_pkg;

  typedef byte unsigned octets_t[$];

  // CONTROL SYMBOLS
  localparam byte unsigned SYM_IDLE = 8'hBC;
  localparam byte unsigned SYM_SDP = 8'hFB;
  localparam byte unsigned SYM_SLP = 8'h5C;
  localparam byte unsigned SYM_EGP = 8'hFD;
  localparam byte unsigned SYM_EBP = 8'hFE;

  // FIGURES OF THE INTERFACE
  localparam int LANES = 8;
  localparam int TX_REQ_LATENCY = 14;
  localparam int WORD_BYTES = 128;
  localparam int BLOCK_BYTES = 64;

  // REGISTER ADDRESSES
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONFIG = 16'h0004;
  localparam logic [15:0] A_CONTROL = 16'h0008;
  localparam logic [15:0] A_TIMESTAMP_LOW = 16'h000C;
  localparam logic [15:0] A_TIMESTAMP_HIGH = 16'h0010;
  localparam logic [15:0] A_FC_REFRESH = 16'h0014;
  localparam logic [15:0] A_RX_MAX_BYTES = 16'h0018;
  localparam logic [15:0] A_RX_FLUSH = 16'h001C;
  localparam logic [15:0] A_RX_REGION = 16'h0020;
  localparam logic [15:0] A_TX_REGION = 16'h0040;
  localparam logic [15:0] A_RX_DESC_REGION = 16'h0060;
  localparam logic [15:0] A_TX_DESC_REGION = 16'h0080;
  localparam logic [15:0] A_RX_CREDIT = 16'h00A0;
  localparam logic [15:0] A_TX_CREDIT = 16'h00C0;
  localparam logic [15:0] A_RX_PACKETS = 16'h0100;
  localparam logic [15:0] A_RX_BAD_ICRC = 16'h0104;
  localparam logic [15:0] A_RX_BAD_VCRC = 16'h0108;
  localparam logic [15:0] A_RX_CUT = 16'h010C;
  localparam logic [15:0] A_RX_LINK_PACKETS = 16'h0110;
  localparam logic [15:0] A_RX_BAD_LINK = 16'h0114;
  localparam logic [15:0] A_RX_DROPPED = 16'h0118;
  localparam logic [15:0] A_RX_OVERFLOW = 16'h011C;
  localparam logic [15:0] A_TX_PACKETS = 16'h0120;
  localparam logic [15:0] A_TX_DROPPED = 16'h0124;
  localparam logic [15:0] A_TX_CORRUPTED = 16'h0128;
  localparam logic [15:0] A_TX_LINK_PACKETS = 16'h012C;
  localparam logic [15:0] A_CAP_RECORDS = 16'h0130;
  localparam logic [15:0] A_CAP_MISSED = 16'h0134;
  localparam logic [15:0] A_CAP_CONTROL = 16'h0200;
  localparam logic [15:0] A_SCRIPT_CONTROL = 16'h0300;
  localparam logic [15:0] A_SCRIPT_STATUS = 16'h0304;
  localparam logic [15:0] A_SCRIPT_ADDR = 16'h0308;
  localparam logic [15:0] A_SCRIPT_DATA = 16'h030C;

  localparam logic [31:0] BLOCK_ID = 32'h4C4C5850;

  // SCRIPT ENTRY KINDS AND ACTIONS
  localparam int KIND_INJECT = 1;
  localparam int KIND_CREDIT = 2;
  localparam int ACT_DATA = 1;
  localparam int ACT_DATA_LATE = 2;
  localparam int ACT_ICRC = 3;
  localparam int ACT_VCRC = 4;
  localparam int ACT_DROP = 5;
  localparam int ACT_EBP = 6;

  // RANDOM NUMBERS
  // The bench draws from its own generator, so that both simulators see the same traffic.
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic void rand_seed(int unsigned seed);
    rng_state = seed ^ 32'h9E37_79B9;
    if (rng_state == 0) rng_state = 32'h1;
    repeat (8) void'(rand32());
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(rand32() % n);
  endfunction

  // CRC TABLES
  bit [31:0] crc32_table[256];
  bit [15:0] crc16_table[256];

  function automatic void crc_tables();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] wide;
      bit [15:0] narrow;
      wide = i;
      narrow = i;
      for (int k = 0; k < 8; k++) begin
        wide = wide[0] ? (wide >> 1) ^ 32'hEDB8_8320 : wide >> 1;
        narrow = narrow[0] ? (narrow >> 1) ^ 16'hD008 : narrow >> 1;
      end
      crc32_table[i] = wide;
      crc16_table[i] = narrow;
    end
  endfunction

  // ICRC over LRH, BTH and payload, with VL and Resv8a taken as ones
  function automatic bit [31:0] icrc_of(octets_t body);
    bit [31:0] crc;
    crc = '1;
    foreach (body[i]) begin
      byte unsigned value;
      value = body[i];
      if (i == 0) value = value | 8'hF0;
      if (i == 12) value = 8'hFF;
      crc = crc32_table[crc[7:0] ^ value] ^ (crc >> 8);
    end
    return ~crc;
  endfunction

  // VCRC and LPCRC
  function automatic bit [15:0] crc16_of(octets_t data);
    bit [15:0] crc;
    crc = '1;
    foreach (data[i]) crc = crc16_table[crc[7:0] ^ data[i]] ^ (crc >> 8);
    return ~crc;
  endfunction

  // DATA PACKETS
  // A body is the LRH, BTH and payload of a packet of length bytes (ICRC and VCRC included).
  function automatic octets_t make_body(int vl, int length, byte unsigned opcode);
    octets_t body;
    int words;
    words = (length - 2) / 4;
    for (int i = 0; i < length - 6; i++) body.push_back(byte'(rand32()));
    body[0] = {4'(vl), 4'h0};
    body[1] = {body[1][7:4], 4'h2};
    body[4] = {5'b0, 3'(words >> 8)};
    body[5] = 8'(words);
    if (body.size() > 8) body[8] = opcode;
    return body;
  endfunction

  // Appends ICRC and VCRC, each changed by its own mask, least significant byte first.
  function automatic octets_t seal(octets_t body, bit [31:0] icrc_mask, bit [15:0] vcrc_mask);
    octets_t packet;
    bit [31:0] icrc;
    bit [15:0] vcrc;
    packet = body;
    icrc = icrc_of(body) ^ icrc_mask;
    for (int k = 0; k < 4; k++) packet.push_back(icrc[8*k +: 8]);
    vcrc = crc16_of(packet) ^ vcrc_mask;
    packet.push_back(vcrc[7:0]);
    packet.push_back(vcrc[15:8]);
    return packet;
  endfunction

  function automatic int blocks_of(int length);
    return (length + BLOCK_BYTES - 1) / BLOCK_BYTES;
  endfunction

  function automatic int header_length(octets_t packet);
    return 4 * {packet[4][2:0], packet[5]} + 2;
  endfunction

  // FLOW CONTROL PACKETS
  function automatic octets_t fc_packet(int op, int vl, int fctbs, int fccl, bit [15:0] crc_mask);
    octets_t packet;
    bit [15:0] crc;
    packet.push_back({4'(op), 4'(fctbs >> 8)});
    packet.push_back(8'(fctbs));
    packet.push_back({4'(vl), 4'(fccl >> 8)});
    packet.push_back(8'(fccl));
    crc = crc16_of(packet) ^ crc_mask;
    packet.push_back(crc[7:0]);
    packet.push_back(crc[15:8]);
    return packet;
  endfunction

  // SCRIPT ENTRIES
  function automatic bit [255:0] inject_entry(longint unsigned stamp, int lane, int number, int offset, int action,
                                               bit [31:0] mask);
    bit [255:0] entry;
    entry = '0;
    entry[63:0] = stamp;
    entry[67:64] = 4'(KIND_INJECT);
    entry[70:68] = 3'(lane);
    entry[95:72] = 24'(number);
    entry[107:96] = 12'(offset);
    entry[111:108] = 4'(action);
    entry[143:112] = mask;
    return entry;
  endfunction

  function automatic bit [255:0] credit_entry(longint unsigned stamp, int lane, int credit, bit override);
    bit [255:0] entry;
    entry = '0;
    entry[63:0] = stamp;
    entry[67:64] = 4'(KIND_CREDIT);
    entry[70:68] = 3'(lane);
    entry[123:112] = 12'(credit);
    entry[124] = override;
    return entry;
  endfunction


  function automatic bit [255:0] end_entry(longint unsigned stamp);
    bit [255:0] entry;
    entry = '0;
    entry[63:0] = stamp;
    return entry;
  endfunction

  // RECORDS OF THE REFERENCE MODEL

  // A data packet offered on the receive side
  class rx_packet;
    int lane;
    octets_t packet;        // LRH through VCRC as sent, or the bytes sent before a cut
    octets_t sent;          // bytes between the start symbol and the end symbol
    byte unsigned end_symbol;  // 0: none, the next frame cuts it
    bit ignore_credit;
    int blocks;
    bit stored;
    int number;
    int length_low;         // stored length in granules, allowed range
    int length_high;
    int compare_bytes;      // stored bytes that must match
    bit check_crc;
    bit icrc_good;
    bit vcrc_good;
    bit judge_vcrc;         // 0: only the ICRC flag is judged
    bit cut;
    bit cut_allowed;        // may also arrive cut, anywhere
    bit lose_allowed;       // may also get no descriptor, and then takes no packet number
    bit ebp;
    bit check_vcrc_field;
    bit [15:0] vcrc_field;
    int flush;              // flush before it: 0 no, 1 yes, 2 either
    int start_edge;
    int end_edge;
    int counted;            // measured window it was sent in, 0 for none
    bit delivered;
  endclass

  // A data packet handed to the generator port
  class tx_packet;
    int lane;
    int number;             // per lane since reset
    int length;             // on the wire, ICRC and VCRC included
    octets_t body;
    bit new_word;
    int descriptor_mode;    // 0 before its data, 1 with its last word, 2 after it
    int last_word;
  endclass

  // A packet seen on a port, for capture
  class seen_packet;
    bit transmit;
    int lane;
    int edge_seen;
    octets_t head;          // first 56 bytes, zeros past the end
    bit held;               // starts in granule 14 or 15, so its OpCode comes with the next beat
    bit recorded;
  endclass

endpackage
