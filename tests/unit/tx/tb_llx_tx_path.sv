// Unit testbench of the transmit path against models of the buffer, the device, the engines and the receiver.
module tb_llx_tx_path;

  import llx_pkg::*;

  parameter int CRC_SLOTS = 2;

  localparam int MAX_PACKETS = 1 << 20;
  localparam int LIST_DEPTH = (CRC_SLOTS == 1) ? 16 : 32;  // entries of the packet list

  // DESIGN UNDER TEST
  logic                       clk;
  logic                       rst;
  logic                       port_reset;
  logic                       pcs_tx_req;
  logic                       pcs_tx_valid;
  logic [511:0]               pcs_tx_data;
  logic [63:0]                pcs_tx_ctrl;
  logic                       cfg_tx_enable;
  logic [15:0]                cfg_fc_refresh;
  logic [LANES-1:0]           pkt_ready;
  logic [LANES-1:0][10:0]     pkt_granules;
  logic [LANES-1:0]           pkt_next_ready;
  logic [LANES-1:0][10:0]     pkt_next_granules;
  logic [LANES-1:0]           pkt_third_ready;
  logic [LANES-1:0][10:0]     pkt_third_granules;
  logic [LANES-1:0]           pkt_fourth_ready;
  logic [LANES-1:0][10:0]     pkt_fourth_granules;
  logic                       sched_valid;
  logic                       sched_ready;
  logic [2:0]                 sched_lane;
  logic                       sched_drop;
  logic                       sched_pair;
  logic [511:0]               stream_data;
  logic [5:0]                 stream_count;
  logic [6:0]                 stream_ahead;
  logic [3:0]                 stream_first;
  logic [4:0]                 stream_second;
  logic [4:0]                 stream_third;
  logic [4:0]                 stream_take;
  logic [LANES-1:0][11:0]     dev_fccl;
  logic [LANES-1:0]           dev_fccl_valid;
  logic [LANES-1:0][11:0]     our_fccl;
  logic [LANES-1:0][11:0]     tx_credit;
  logic [LANES-1:0][11:0]     tx_fctbs;
  logic [1:0]                 inject_valid;
  logic [1:0][2:0]            inject_lane;
  logic [1:0][23:0]           inject_packet;
  logic [1:0][11:0]           inject_offset;
  logic [1:0][3:0]            inject_action;
  logic [1:0][31:0]           inject_mask;
  logic [1:0]                 inject_done;
  logic [1:0]                 inject_hit;
  logic [1:0]                 inject_pending;
  logic                       cap_valid;
  logic [511:0]               cap_data;
  logic [15:0]                cap_start;
  logic [3:0][3:0]            stat;

  assign port_reset = rst;

  // The buffer shows the packets behind the head on one port: the next one, and at two and
  // three slots also the third and fourth.
  localparam int SHOWN = (CRC_SLOTS > 1) ? 3 : 1;
  logic [LANES-1:0][SHOWN-1:0]       shown_ready;
  logic [LANES-1:0][SHOWN-1:0][10:0] shown_granules;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shown
    if (CRC_SLOTS > 1) begin : g_deep
      assign shown_ready[lane] = {pkt_fourth_ready[lane], pkt_third_ready[lane], pkt_next_ready[lane]};
      assign shown_granules[lane] = {pkt_fourth_granules[lane], pkt_third_granules[lane], pkt_next_granules[lane]};
    end else begin : g_next
      assign shown_ready[lane] = pkt_next_ready[lane];
      assign shown_granules[lane] = pkt_next_granules[lane];
    end
  end

  llx_tx_path #(.CRC_SLOTS(CRC_SLOTS)) dut (.*, .pkt_next_ready(shown_ready), .pkt_next_granules(shown_granules));

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // SETTINGS
  string test_name;
  int    seed = 1;
  int    lane_count = 8;
  int    min_length = 26;
  int    max_length = 300;
  int    long_percent = 0;
  int    request_mode = 0;       // 0 every cycle, 1 three in five, 2 random half, 3 one in a period
  int    request_period = 2;
  int    ready_percent = 100;
  int    ready_period = 0;       // 0 ready at random by ready_percent, else one cycle in a period
  int    stream_delay = 4;
  int    stream_jitter = 0;
  int    credit_mode = 0;        // 0 plenty, 1 three blocks per lane, 2 late, 3 none then plenty, 4 ABR + 2048, 5 ABR + 140
  int    packet_total = 400;
  int    measure_start = 300;
  int    measure_beats = 0;
  int    fccl_mode = 0;          // 0 still, 1 random rises, 2 all lanes jump
  int    refresh = 1024;
  int    urgent_bound = 200;
  int    refresh_slack = 400;
  int    enable_after = 0;
  int    inject_plan = 0;         // 4 arms both engines on the packets behind a waiting pair, 5 at random near the lane's count
  int    run_limit = 200000;
  int    min_rate = 0;
  int    mutate = 0;             // 1 count too high, 2 changed stream byte, 3 late request record
  int    reset_at = 0;           // a link reset of five cycles in mid-traffic
  int    gap_at = 0;             // no request from this edge for gap_length cycles
  int    gap_length = 0;
  int    measure_gap = 0;        // 1 measures from the first beat requested after the gap instead
  string rises = "";             // FCCL steps of 16 blocks, LANE@EDGE, comma separated
  int    expect_first = -1;      // flow control packets that lead the first beat after the gap
  int    expect_second = -1;
  int    arm_delay = 1;          // cycles from an answer to the next arm, above 1 with inject_pending meanwhile
  int    max_cycles_per_packet = 0;  // 0 for no check
  int    min_pairs = 0;          // pair hand-overs the run must see

  // COUNTERS
  int errors;
  int edge_count;
  int data_received;
  int link_received;
  int dropped_count;
  int corrupted_expect;
  int stat_sum [4];
  longint rate_total;
  longint rate_busy;
  int measured_beats;
  int window_start;              // requests seen before the first beat measured
  int window_packets;
  int last_handover;
  int pair_count;
  int pause_min;
  int pause_max;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endfunction

  // REFERENCE CRCS
  function automatic logic [31:0] icrc_of(byte unsigned bytes[$], int covered);
    logic [31:0] crc;
    byte unsigned value;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < covered; i++) begin
      value = bytes[i];
      if (i == 0) value = value | 8'hF0;
      if (i == 12) value = 8'hFF;
      crc = crc ^ 32'(value);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] crc16_of(byte unsigned bytes[$], int covered);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < covered; i++) begin
      crc = crc ^ 16'(bytes[i]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? (crc >> 1) ^ 16'hD008 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // PACKETS
  class Packet;
    int id;
    int lane;
    int length;
    int number;
    bit dropped;
    bit bad_end;
    bit changed;
    logic [31:0] icrc_change;
    logic [15:0] vcrc_change;
    byte unsigned data[$];
    byte unsigned early_change[$];
    byte unsigned late_change[$];
    int take_edge[$];

    function new(int id_value, int lane_value, int length_value);
      id = id_value;
      lane = lane_value;
      length = length_value;
      number = -1;
      for (int i = 0; i < length - 6; i++) begin
        data.push_back(8'($urandom));
        early_change.push_back(8'h00);
        late_change.push_back(8'h00);
      end
      data[0] = {4'(lane), data[0][3:0]};
      data[4] = {data[4][7:3], 3'((length - 2) / 4 >> 8)};
      data[5] = 8'((length - 2) / 4);
      for (int i = 0; i < (length - 6) / 4; i++) begin
        take_edge.push_back(-1);
      end
      icrc_change = '0;
      vcrc_change = '0;
    endfunction

    function int granules();
      return (length - 6) / 4;
    endfunction

    function int blocks();
      return (length + 63) / 64;
    endfunction

    // Wire bytes from LRH byte 0 through the VCRC, with every change applied.
    function void expected(ref byte unsigned expect_bytes[$]);
      byte unsigned covered[$];
      logic [31:0] icrc;
      logic [15:0] vcrc;
      expect_bytes.delete();
      for (int i = 0; i < length - 6; i++) begin
        covered.push_back(data[i] ^ early_change[i]);
      end
      icrc = icrc_of(covered, length - 6) ^ icrc_change;
      for (int k = 0; k < 4; k++) begin
        covered.push_back(icrc[8*k +: 8]);
      end
      vcrc = crc16_of(covered, length - 2) ^ vcrc_change;
      for (int i = 0; i < length - 6; i++) begin
        expect_bytes.push_back(covered[i] ^ late_change[i]);
      end
      for (int k = 0; k < 4; k++) begin
        expect_bytes.push_back(icrc[8*k +: 8]);
      end
      expect_bytes.push_back(vcrc[7:0]);
      expect_bytes.push_back(vcrc[15:8]);
    endfunction
  endclass

  Packet packets [$];
  int    lane_waiting [LANES][$];
  int    lane_handed [LANES][$];
  int    send_order [$];
  int    generated;
  int    cut_count;
  int    lost;
  int    handed;

  function automatic int pick_length();
    int length;
    if (long_percent > 0 && 32'($urandom_range(99)) < long_percent) begin
      length = 32'($urandom_range(300, 4122));
    end else begin
      length = 32'($urandom_range(min_length, max_length));
    end
    length = length - ((length - 2) % 4);
    if (length < 26) length = 26;
    return length;
  endfunction

  function automatic void generate_packets();
    for (int lane = 0; lane < lane_count; lane++) begin
      while (lane_waiting[lane].size() < 4 && generated < packet_total) begin
        Packet packet;
        int id;
        int length;
        // Constructor arguments are plain variables: the simulator passes zero for calls there.
        id = packets.size();
        length = pick_length();
        packet = new(id, lane, length);
        packets.push_back(packet);
        lane_waiting[lane].push_back(packet.id);
        generated++;
      end
    end
  endfunction

  // INJECTION PLANS
  typedef struct {
    int arm_edge;
    int lane;
    int number;
    int offset;
    int action;
    logic [31:0] mask;
    int expect_hit;
  } injection_t;

  injection_t plan_queue [2][$];
  injection_t armed [2];
  bit         armed_active [2];
  int         arm_after [2];
  int         inject_hits;
  int         inject_misses;
  int         armed_at [2];
  bit         pair_waiting;
  int         pair_injections = 40;  // per engine, plans 4 and 5
  int         pair_armed;
  int         ready_after;

  function automatic void add_injection(int engine, int arm_edge, int lane, int number, int offset, int action,
                                        logic [31:0] mask, int expect_hit);
    injection_t item;
    item.arm_edge = arm_edge;
    item.lane = lane;
    item.number = number;
    item.offset = offset;
    item.action = action;
    item.mask = mask;
    item.expect_hit = expect_hit;
    plan_queue[engine].push_back(item);
  endfunction

  function automatic void load_injection_plan();
    if (inject_plan == 1) begin
      // One lane, the lengths below. An engine needs a few cycles to arm its next injection
      // after an answer, so each engine's targets lie four packets apart, and the case takes
      // a hand-over one cycle in four. Random ready cycles would let the packet list, which
      // holds sixteen packets, take several in a row.
      add_injection(0, 10, 0, 3, 5, 1, 32'h11223344, 1);
      add_injection(0, 10, 0, 7, 0, 3, 32'h00000001, 1);
      add_injection(0, 10, 0, 11, 0, 5, 32'h0, 1);
      add_injection(0, 10, 0, 15, 26, 1, 32'hFFFFFFFF, 1);
      add_injection(0, 10, 0, 19, 4000, 1, 32'h55555555, 1);
      add_injection(0, 10, 0, 23, 0, 7, 32'h12345678, 0);
      add_injection(0, 10, 0, 27, 0, 1, 32'h000000FF, 1);
      add_injection(0, 10, 0, 31, 0, 5, 32'h0, 1);
      add_injection(0, 10, 0, 35, 12, 2, 32'hF0E0D0C0, 1);
      add_injection(0, 5000, 0, 2, 0, 1, 32'h1, 0);
      add_injection(1, 10, 0, 5, 20, 2, 32'hA5A5A5A5, 1);
      add_injection(1, 10, 0, 9, 0, 4, 32'h00008000, 1);
      add_injection(1, 10, 0, 13, 2001, 2, 32'h01020304, 1);
      add_injection(1, 10, 0, 17, 0, 6, 32'h0, 1);
      add_injection(1, 10, 0, 21, 61, 1, 32'hFFFFFFFF, 1);
      add_injection(1, 10, 0, 25, 1, 3, 32'hDEADBEEF, 1);
      add_injection(1, 10, 0, 31, 3, 1, 32'h0000FF00, 0);
      add_injection(1, 10, 0, 35, 0, 4, 32'h00001234, 1);
    end else if (inject_plan == 2) begin
      // Random injections on random lanes, each well ahead of its packet.
      for (int e = 0; e < 2; e++) begin
        for (int i = 0; i < 24; i++) begin
          add_injection(e, 10, 32'($urandom_range(lane_count - 1)), 4 + 12 * i + 6 * e, 32'($urandom_range(300)),
                        32'($urandom_range(1, 6)), $urandom, 1);
        end
      end
    end else if (inject_plan == 3) begin
      // A full script of one engine: 255 data changes on the first packets of lane 0, each right
      // behind the last, then the end.
      for (int i = 0; i < 255; i++) begin
        add_injection(0, 10, 0, i, 8, 1, 32'h01010101, 1);
      end
    end
  endfunction

  int planned_lengths [$] = '{34, 34, 38, 70, 34, 130, 26, 66, 34, 42, 34, 34, 50, 2054, 102, 34, 34, 38,
                              34, 4122, 34, 34, 34, 26, 34, 26, 34, 34, 34, 34, 34, 34, 34, 34, 34, 46,
                              34, 34, 34, 34};

  // STREAM MODEL
  typedef struct packed {
    logic [31:0] data;
    logic [31:0] id;
    logic [15:0] index;
    logic [31:0] visible;
  } stream_entry_t;

  stream_entry_t stream_fifo [$];
  int            last_visible;

  // DEVICE CREDITS
  int lane_used [LANES];
  int lane_received_blocks [LANES];
  int lane_fctbs_wire [LANES];

  // OUR FCCL HISTORY
  int fccl_history [LANES][$];
  int fccl_value [LANES];
  int fcp_last_fccl [LANES];
  int fcp_last_edge [LANES];
  int urgent_since [LANES];

  int rise_lane [$];
  int rise_edge [$];

  // REQUESTS
  int request_edges [$];
  int requested_beats;
  int beat_request_edge;

  // FIRST BEAT AFTER THE GAP
  bit gap_beat_seen;
  int gap_beat_starts [$];     // lane of each flow control packet, -1 for a data packet

  // RECEIVER
  int         rx_state = 0;            // 0 between packets, 1 data packet, 2 link packet
  byte unsigned rx_bytes [$];
  int         rx_granule = 0;
  int         rx_packet = -1;

  function automatic void receive_data_end(bit bad);
    Packet packet;
    byte unsigned expect_bytes[$];
    if (send_order.size() == 0) begin
      fail("data packet received with none sent");
      return;
    end
    packet = packets[send_order.pop_front()];
    packet.expected(expect_bytes);
    if (rx_bytes.size() != expect_bytes.size()) begin
      fail($sformatf("packet %0d lane %0d length %0d received with %0d bytes", packet.id, packet.lane,
                     packet.length, rx_bytes.size()));
    end else begin
      for (int i = 0; i < expect_bytes.size(); i++) begin
        if (rx_bytes[i] != expect_bytes[i]) begin
          fail($sformatf("packet %0d lane %0d number %0d length %0d byte %0d is %02x, expected %02x", packet.id,
                         packet.lane, packet.number, packet.length, i, rx_bytes[i], expect_bytes[i]));
          break;
        end
      end
    end
    if (bad != packet.bad_end) begin
      fail($sformatf("packet %0d ends with %s", packet.id, bad ? "EBP" : "EGP"));
    end
    lane_fctbs_wire[packet.lane] = (lane_fctbs_wire[packet.lane] + packet.blocks()) % 4096;
    lane_received_blocks[packet.lane] += packet.blocks();
    data_received++;
  endfunction

  function automatic void receive_link_end();
    logic [31:0] fc;
    logic [15:0] lpcrc;
    byte unsigned fc_bytes[$];
    int lane;
    int fctbs;
    int fccl;
    bit seen;
    for (int k = 0; k < 4; k++) begin
      fc[8*k +: 8] = rx_bytes[k];
      fc_bytes.push_back(rx_bytes[k]);
    end
    lpcrc = {rx_bytes[5], rx_bytes[4]};
    if (lpcrc != crc16_of(fc_bytes, 4)) fail($sformatf("flow control packet with bad LPCRC %04x", lpcrc));
    if (fc[7:4] != 4'h0) fail("flow control packet with Op not 0");
    lane = 32'(fc[23:20]);
    fctbs = 32'({fc[3:0], fc[15:8]});
    fccl = 32'({fc[19:16], fc[31:24]});
    if (lane >= LANES) begin
      fail("flow control packet for a lane above 7");
      return;
    end
    if (fctbs != lane_fctbs_wire[lane]) begin
      fail($sformatf("flow control packet of lane %0d has FCTBS %0d, expected %0d", lane, fctbs, lane_fctbs_wire[lane]));
    end
    seen = 0;
    foreach (fccl_history[lane][i]) begin
      if (fccl_history[lane][i] == fccl) seen = 1;
    end
    if (!seen) fail($sformatf("flow control packet of lane %0d has FCCL %0d, never our value lately", lane, fccl));
    if (edge_count - fcp_last_edge[lane] > refresh + refresh_slack && fcp_last_edge[lane] > 0) begin
      fail($sformatf("lane %0d refreshed after %0d cycles", lane, edge_count - fcp_last_edge[lane]));
    end
    fcp_last_fccl[lane] = fccl;
    fcp_last_edge[lane] = edge_count;
    link_received++;
  endfunction

  function automatic void receive_beat();
    bit gap_beat;
    gap_beat = expect_first >= 0 && !gap_beat_seen && gap_length > 0 && beat_request_edge > gap_at;
    for (int g = 0; g < GRANULES; g++) begin
      logic [31:0] granule;
      logic [3:0] ctrl;
      granule = pcs_tx_data[32*g +: 32];
      ctrl = pcs_tx_ctrl[4*g +: 4];
      if (measured_beats < measure_beats && requested_beats >= window_start) begin
        rate_total++;
        if (!(ctrl == 4'hF && granule == {4{SYM_IDLE}})) rate_busy++;
      end
      case (rx_state)
        0: begin
          if (ctrl == 4'hF && granule == {4{SYM_IDLE}}) begin
            // idle
          end else if (ctrl == 4'h1 && granule[7:0] == SYM_SDP) begin
            rx_state = 1;
            rx_bytes.delete();
            rx_granule = 0;
            rx_packet = send_order.size() > 0 ? send_order[0] : -1;
            for (int k = 1; k < 4; k++) rx_bytes.push_back(granule[8*k +: 8]);
            check_take(0);
            if (gap_beat) gap_beat_starts.push_back(-1);
          end else if (ctrl == 4'h1 && granule[7:0] == SYM_SLP) begin
            rx_state = 2;
            rx_bytes.delete();
            for (int k = 1; k < 4; k++) rx_bytes.push_back(granule[8*k +: 8]);
            if (gap_beat) gap_beat_starts.push_back(32'(granule[31:28]));
          end else begin
            fail($sformatf("granule %0d between packets is %08x with control %b", g, granule, ctrl));
          end
        end
        1: begin
          rx_granule++;
          if (ctrl == 4'h8 && (granule[31:24] == SYM_EGP || granule[31:24] == SYM_EBP)) begin
            if (measured_beats < measure_beats && requested_beats >= window_start) window_packets++;
            for (int k = 0; k < 3; k++) rx_bytes.push_back(granule[8*k +: 8]);
            receive_data_end(granule[31:24] == SYM_EBP);
            rx_state = 0;
          end else if (ctrl != 4'h0) begin
            fail($sformatf("control symbol inside a data packet, granule %0d %08x %b", g, granule, ctrl));
            rx_state = 0;
          end else begin
            for (int k = 0; k < 4; k++) rx_bytes.push_back(granule[8*k +: 8]);
            check_take(rx_granule);
          end
        end
        default: begin
          if (ctrl == 4'h8 && granule[31:24] == SYM_EGP) begin
            for (int k = 0; k < 3; k++) rx_bytes.push_back(granule[8*k +: 8]);
            receive_link_end();
          end else begin
            fail($sformatf("flow control packet granule %08x %b", granule, ctrl));
          end
          rx_state = 0;
        end
      endcase
    end
    if (gap_beat) begin
      gap_beat_seen = 1;
      check_gap_beat();
    end
  endfunction

  // The two lanes due when requests resume must lead the beat in turn from the lane after the
  // last flow control packet sent, ahead of every data packet that starts in it.
  function automatic void check_gap_beat();
    string order;
    order = "";
    foreach (gap_beat_starts[i]) order = {order, gap_beat_starts[i] < 0 ? " data" : $sformatf(" fc%0d", gap_beat_starts[i])};
    $display("test %s: beat of request edge %0d after the gap starts%s", test_name, beat_request_edge, order);
    if (gap_beat_starts.size() < 2 || gap_beat_starts[0] != expect_first || gap_beat_starts[1] != expect_second) begin
      fail($sformatf("beat after the gap starts%s, expected fc%0d fc%0d first", order, expect_first, expect_second));
    end
  endfunction

  // Stored granule w of a packet fills bytes 1 to 3 of its expect_bytes granule w, which must reach the
  // port exactly TX_BUFFER_LATENCY cycles after the cycle that took it.
  function automatic void check_take(int wire_granule);
    Packet packet;
    if (rx_packet < 0) return;
    packet = packets[rx_packet];
    if (wire_granule >= packet.granules()) return;
    if (packet.take_edge[wire_granule] < 0) begin
      fail($sformatf("packet %0d granule %0d on the wire before it was taken", packet.id, wire_granule));
    end else if (edge_count - packet.take_edge[wire_granule] != TX_BUFFER_LATENCY) begin
      fail($sformatf("packet %0d granule %0d reached the port %0d cycles after its buffer read", packet.id,
                     wire_granule, edge_count - packet.take_edge[wire_granule]));
    end
  endfunction

  // HAND-OVER
  // The buffer pops the packet, numbers it and, unless it is dropped, queues its stored
  // granules for the stream. The second packet of a pair goes the same way right after it.
  function automatic void hand_over(int lane, bit drop);
    int id;
    Packet packet;
    id = lane_waiting[lane].pop_front();
    packet = packets[id];
    packet.number = lane_handed[lane].size();
    lane_handed[lane].push_back(id);
    handed++;
    if (drop) begin
      packet.dropped = 1;
      dropped_count++;
    end else begin
      int credit;
      credit = dev_fccl_valid[lane] ? (32'(dev_fccl[lane]) - lane_used[lane] + 4096) % 4096 : 0;
      if (packet.blocks() > credit) begin
        fail($sformatf("lane %0d packet of %0d blocks handed over with credit %0d", lane, packet.blocks(), credit));
      end
      if (!cfg_tx_enable) fail("hand-over while transmit is disabled");
      lane_used[lane] = (lane_used[lane] + packet.blocks()) % 4096;
      send_order.push_back(id);
      last_visible = (edge_count + stream_delay + 32'($urandom_range(stream_jitter)) > last_visible)
                   ? edge_count + stream_delay + 32'($urandom_range(stream_jitter)) : last_visible;
      for (int j = 0; j < packet.granules(); j++) begin
        stream_entry_t entry;
        entry.data = {packet.data[4*j+3], packet.data[4*j+2], packet.data[4*j+1], packet.data[4*j]};
        if (mutate == 2 && id == 5 && j == 1) entry.data = entry.data ^ 32'h00000100;
        entry.id = id;
        entry.index = 16'(j);
        entry.visible = last_visible;
        stream_fifo.push_back(entry);
      end
    end
  endfunction

  // Drives an engine's inputs from armed[e] for plans 4 and 5.
  function automatic void arm_engine(int e);
    armed_active[e] = 1;
    armed_at[e] = edge_count;
    pair_armed++;
    inject_valid[e] <= 1'b1;
    inject_lane[e] <= 3'(armed[e].lane);
    inject_packet[e] <= 24'(armed[e].number);
    inject_offset[e] <= 12'(armed[e].offset);
    inject_action[e] <= 4'(armed[e].action);
    inject_mask[e] <= armed[e].mask;
  endfunction

  // BENCH STEP
  // Every model runs at the rising edge on the values before it and drives the inputs for the
  // next cycle with nonblocking assignments, as registers would.
  logic         cap_seen_valid;
  logic [511:0] cap_seen_data;
  logic [15:0]  cap_seen_start;
  int           visible_count;
  int           ahead_count;
  bit           in_gap;

  always @(posedge clk) begin
    edge_count = edge_count + 1;

    // link resets at the start and in mid-traffic, driven like the other inputs
    if (edge_count == 8) begin
      rst <= 1'b0;
    end
    if (reset_at > 0 && edge_count == reset_at) begin
      rst <= 1'b1;
    end
    if (reset_at > 0 && edge_count == reset_at + 5) begin
      rst <= 1'b0;
      restart_models();
    end

    if (rst && edge_count > 10) begin
      if (in_reset > 0 && (pcs_tx_valid || sched_valid || stream_take != 5'd0 || inject_done != 2'b00 || cap_valid)) begin
        fail($sformatf("an output is active in reset: %b %b %0d %b %b", pcs_tx_valid, sched_valid, stream_take, inject_done, cap_valid));
      end
      in_reset++;
    end
    if (!rst) begin

      // requests, seen at this edge
      if (pcs_tx_req) begin
        request_edges.push_back(mutate == 3 && requested_beats == 100 ? edge_count + 1 : edge_count);
        requested_beats++;
      end
      if (request_edges.size() > 0 && request_edges[0] + TX_REQ_LATENCY + 1 < edge_count) begin
        fail($sformatf("request of edge %0d got no beat", request_edges[0]));
        void'(request_edges.pop_front());
      end
      if (pcs_tx_valid) begin
        if (request_edges.size() == 0 || request_edges[0] + TX_REQ_LATENCY + 1 != edge_count) begin
          fail("beat without a request fourteen cycles before");
          beat_request_edge = -1;
        end else begin
          beat_request_edge = request_edges.pop_front();
        end
        receive_beat();
        if (requested_beats >= window_start && measured_beats < measure_beats) measured_beats++;
      end

      // capture tap: one cycle ahead of the port
      if (cap_seen_valid != pcs_tx_valid) fail("capture tap valid is not one cycle ahead of the port");
      if (pcs_tx_valid && cap_seen_data != pcs_tx_data) fail("capture tap data differs from the port");
      for (int g = 0; g < GRANULES; g++) begin
        if (pcs_tx_valid && cap_seen_start[g] != (pcs_tx_ctrl[4*g] && pcs_tx_data[32*g +: 8] == SYM_SDP)) begin
          fail("capture start flag wrong");
        end
      end
      cap_seen_valid = cap_valid;
      cap_seen_data = cap_data;
      cap_seen_start = cap_start;

      // statistics
      for (int i = 0; i < 4; i++) stat_sum[i] += 32'(stat[i]);
      if (dut.cut) cut_count++;
      if (32'(dut.queue_count) > LIST_DEPTH)
        fail($sformatf("packet list holds %0d entries, above its %0d", dut.queue_count, LIST_DEPTH));

      // hand-over
      if (sched_valid && sched_ready) begin
        int lane;
        if (last_handover > 0 && measured_beats < measure_beats && requested_beats >= window_start) begin
          if (pause_min < 0 || edge_count - last_handover - 1 < pause_min) pause_min = edge_count - last_handover - 1;
          if (edge_count - last_handover - 1 > pause_max) pause_max = edge_count - last_handover - 1;
        end
        last_handover = edge_count;
        lane = 32'(sched_lane);
        if (sched_pair) begin
          pair_count++;
          if (CRC_SLOTS == 1) fail("pair hand-over at one CRC slot");
          if (sched_drop) fail($sformatf("pair hand-over on lane %0d marked as a drop", lane));
          if (!pkt_next_ready[lane] || lane_waiting[lane].size() < 2) begin
            fail($sformatf("pair hand-over on lane %0d without a second ready packet", lane));
          end
        end
        if (!pkt_ready[lane] || lane_waiting[lane].size() == 0) begin
          fail($sformatf("hand-over on lane %0d without a ready packet", lane));
        end else begin
          hand_over(lane, sched_drop);
          if (sched_pair && lane_waiting[lane].size() > 0) hand_over(lane, 1'b0);
        end
      end

      // stream take
      if (6'(stream_take) > stream_count) fail("stream take above the count");
      for (int i = 0; i < 32'(stream_take); i++) begin
        stream_entry_t entry;
        if (stream_fifo.size() == 0) begin
          fail("stream take past the stream");
          break;
        end
        entry = stream_fifo.pop_front();
        packets[entry.id].take_edge[entry.index] = edge_count;
      end

      // injection engines
      // At arm_delay 1 the model arms in the cycle after an answer and never sets inject_pending, so a
      // packet can pass between two entries. At 2 it keeps inject_pending and arms as the script engine
      // does when its next entry is already fetched.
      pair_waiting = sched_valid && sched_pair && !sched_ready;
      for (int e = 0; e < 2; e++) begin
        if (arm_delay > 1 && edge_count == arm_after[e]) begin
          inject_pending[e] <= 1'b0;
        end
        if (inject_done[e]) begin
          if (!armed_active[e]) begin
            fail($sformatf("engine %0d answered with nothing armed", e));
          end else begin
            injection_t item;
            item = armed[e];
            if (inject_hit[e] != 1'(item.expect_hit)) begin
              fail($sformatf("engine %0d injection on lane %0d packet %0d action %0d: hit %0d", e, item.lane,
                             item.number, item.action, inject_hit[e]));
            end
            if (inject_hit[e]) begin
              inject_hits++;
              apply_injection(item);
            end else begin
              inject_misses++;
            end
          end
          armed_active[e] = 0;
          inject_valid[e] <= 1'b0;
          arm_after[e] = edge_count + arm_delay;
          if (arm_delay > 1) inject_pending[e] <= 1'b1;
        end else if (!armed_active[e] && plan_queue[e].size() > 0 && plan_queue[e][0].arm_edge <= edge_count
                     && edge_count >= arm_after[e]) begin
          armed[e] = plan_queue[e].pop_front();
          // A packet list of 32 lets one lane run that far ahead of another, past a random target
          // set twelve packets on, so such a target moves to the second packet after the lane's last.
          if (inject_plan == 2 && armed[e].number < lane_handed[armed[e].lane].size() + 2) begin
            armed[e].number = lane_handed[armed[e].lane].size() + 2;
            if (armed_active[1-e] && armed[1-e].lane == armed[e].lane && armed[1-e].number == armed[e].number) begin
              armed[e].number++;
            end
          end
          armed_active[e] = 1;
          inject_valid[e] <= 1'b1;
          inject_lane[e] <= 3'(armed[e].lane);
          inject_packet[e] <= 24'(armed[e].number);
          inject_offset[e] <= 12'(armed[e].offset);
          inject_action[e] <= 4'(armed[e].action);
          inject_mask[e] <= armed[e].mask;
        end else if (inject_plan == 4 && !armed_active[e] && edge_count >= arm_after[e] && pair_waiting
                     && !(armed_active[1-e] && armed[1-e].lane == 32'(sched_lane) && armed_at[1-e] != edge_count)
                     && pair_armed < 2 * pair_injections) begin
          // The packets right behind the waiting pair, each engine on its own
          armed[e].arm_edge = edge_count;
          armed[e].lane = 32'(sched_lane);
          armed[e].number = lane_handed[sched_lane].size() + 2 + e;
          armed[e].offset = 8 + 4 * e;
          armed[e].action = 1;
          armed[e].mask = $urandom | 32'h1;
          armed[e].expect_hit = 1;
          arm_engine(e);
          // the pair is taken only once the engine is looked at
          ready_after = edge_count + 4;
        end else if (inject_plan == 5 && !armed_active[e] && edge_count >= arm_after[e]
                     && pair_armed < 2 * pair_injections && packet_total - generated > 8 * lane_count) begin
          // Any action on a random lane, on a packet from two to eight behind the last handed over. At
          // most two packets pass a lane before an engine armed from idle is looked at. Arming stops
          // before a lane can run out of packets ahead of its target.
          armed[e].arm_edge = edge_count;
          armed[e].lane = 32'($urandom_range(lane_count - 1));
          armed[e].number = lane_handed[armed[e].lane].size() + 2 + 32'($urandom_range(6));
          if (armed_active[1-e] && armed[1-e].lane == armed[e].lane && armed[1-e].number == armed[e].number) begin
            armed[e].number++;
          end
          armed[e].offset = 32'($urandom_range(300));
          armed[e].action = 32'($urandom_range(1, 6));
          armed[e].mask = $urandom;
          armed[e].expect_hit = 1;
          arm_engine(e);
        end
      end

      // packet source
      generate_packets();
      for (int lane = 0; lane < LANES; lane++) begin
        pkt_ready[lane] <= lane_waiting[lane].size() > 0;
        pkt_granules[lane] <= lane_waiting[lane].size() > 0 ? 11'(packets[lane_waiting[lane][0]].granules()) : 11'd0;
        pkt_next_ready[lane] <= lane_waiting[lane].size() > 1;
        pkt_next_granules[lane] <= lane_waiting[lane].size() > 1 ? 11'(packets[lane_waiting[lane][1]].granules()) : 11'd0;
        pkt_third_ready[lane] <= lane_waiting[lane].size() > 2;
        pkt_third_granules[lane] <= lane_waiting[lane].size() > 2 ? 11'(packets[lane_waiting[lane][2]].granules()) : 11'd0;
        pkt_fourth_ready[lane] <= lane_waiting[lane].size() > 3;
        pkt_fourth_granules[lane] <= lane_waiting[lane].size() > 3 ? 11'(packets[lane_waiting[lane][3]].granules()) : 11'd0;
      end
      sched_ready <= ((ready_period != 0) ? edge_count % ready_period == 0 : 32'($urandom_range(99)) < ready_percent)
                     && edge_count >= ready_after;
      cfg_tx_enable <= edge_count >= enable_after;

      // stream counts for the next cycle and the one after
      visible_count = 0;
      ahead_count = 0;
      for (int i = 0; i < 127 && i < stream_fifo.size(); i++) begin
        if (32'(stream_fifo[i].visible) <= edge_count) begin
          visible_count = i + 1;
        end
        if (32'(stream_fifo[i].visible) <= edge_count + 1) begin
          ahead_count = i + 1;
        end else begin
          break;
        end
      end
      if (mutate == 1 && handed > 40 && visible_count > 0) begin
        visible_count = (visible_count + 8 > 63) ? 63 : visible_count + 8;
        ahead_count = (ahead_count + 8 > 127) ? 127 : ahead_count + 8;
      end
      stream_count <= (visible_count > 63) ? 6'd63 : 6'(visible_count);
      stream_ahead <= 7'(ahead_count);

      // device credits
      for (int lane = 0; lane < LANES; lane++) begin
        case (credit_mode)
          1: begin
            dev_fccl_valid[lane] <= edge_count > 20;
            dev_fccl[lane] <= 12'(lane_received_blocks[lane] + 3);
          end
          2: begin
            dev_fccl_valid[lane] <= edge_count > 600;
            dev_fccl[lane] <= 12'(lane_received_blocks[lane] + 1000);
          end
          3: begin
            dev_fccl_valid[lane] <= edge_count > 20;
            dev_fccl[lane] <= edge_count > 800 ? 12'(lane_received_blocks[lane] + 1000) : 12'd0;
          end
          // just above the credit that lets a lane hand over a pair, with a few packets of the lane in
          // the packet list of 32
          5: begin
            dev_fccl_valid[lane] <= edge_count > 20;
            dev_fccl[lane] <= 12'(lane_received_blocks[lane] + 150);
          end
          // a device with 2048 blocks or more free
          4: begin
            dev_fccl_valid[lane] <= edge_count > 20;
            dev_fccl[lane] <= 12'(lane_received_blocks[lane] + 2048);
          end
          default: begin
            dev_fccl_valid[lane] <= edge_count > 20;
            dev_fccl[lane] <= 12'(lane_received_blocks[lane] + 1000);
          end
        endcase
      end

      // our FCCL
      for (int lane = 0; lane < LANES; lane++) begin
        int rise;
        rise = 0;
        if (fccl_mode == 1 && $urandom_range(99) < 1) rise = 32'($urandom_range(24));
        if (fccl_mode == 2 && edge_count % 1500 == 0) rise = 100;
        foreach (rise_edge[i]) begin
          if (rise_edge[i] == edge_count && rise_lane[i] == lane) rise = 16;
        end
        fccl_value[lane] = (fccl_value[lane] + rise) % 4096;
        our_fccl[lane] <= 12'(fccl_value[lane]);
        fccl_history[lane].push_back(fccl_value[lane]);
        if (fccl_history[lane].size() > 64) void'(fccl_history[lane].pop_front());
        if ((fccl_value[lane] - fcp_last_fccl[lane] + 4096) % 4096 >= 16
            && (fccl_value[lane] - fcp_last_fccl[lane] + 4096) % 4096 < 2048) begin
          if (urgent_since[lane] < 0) urgent_since[lane] = requested_beats;
          if (requested_beats - urgent_since[lane] > urgent_bound) begin
            fail($sformatf("lane %0d FCCL rose by 16 and no flow control packet followed", lane));
            urgent_since[lane] = requested_beats;
          end
        end else begin
          urgent_since[lane] = -1;
        end
      end

      // requests for the next cycle
      in_gap = edge_count >= gap_at && edge_count < gap_at + gap_length;
      if (measure_gap != 0 && in_gap) begin
        window_start = requested_beats + 1;
        last_handover = 0;
      end
      case (request_mode)
        1: pcs_tx_req <= (edge_count % 5) < 3 && !requests_stopped && !in_gap;
        2: pcs_tx_req <= $urandom_range(1) == 1 && !requests_stopped && !in_gap;
        3: pcs_tx_req <= (edge_count % request_period) == 0 && !requests_stopped && !in_gap;
        default: pcs_tx_req <= !requests_stopped && !in_gap;
      endcase
    end
  end

  // PLACED STREAM
  // The buffer puts the stored granules of the head packet from wire granule stream_first on,
  // those of the packet after it from stream_second on and those of the next from stream_third
  // on. Other granules, and granules that are not yet present, hold junk.
  always @(negedge clk) begin
    logic [511:0] placed;
    int head_left;
    int second_end;
    int third_end;
    for (int g = 0; g < GRANULES; g++) begin
      placed[32*g +: 32] = $urandom;
    end
    head_left = 0;
    if (stream_fifo.size() > 0) begin
      while (head_left < stream_fifo.size() && stream_fifo[head_left].id == stream_fifo[0].id) begin
        head_left++;
      end
    end

    // the two packets after the head, which their windows do not run past
    second_end = head_left;
    while (second_end < stream_fifo.size() && stream_fifo[second_end].id == stream_fifo[head_left].id) begin
      second_end++;
    end
    third_end = second_end;
    while (third_end < stream_fifo.size() && stream_fifo[third_end].id == stream_fifo[second_end].id) begin
      third_end++;
    end

    for (int g = 0; g < GRANULES; g++) begin
      int i;
      if (5'(g) >= stream_third) begin
        i = second_end + g - int'(stream_third);
      end else if (5'(g) >= stream_second) begin
        i = head_left + g - int'(stream_second);
      end else begin
        i = g - int'(stream_first);
      end
      if (g >= int'(stream_first) && i >= 0 && i < stream_fifo.size() && (5'(g) >= stream_third ? i < third_end : 5'(g) >= stream_second ? i < second_end : i < head_left)
          && 32'(stream_fifo[i].visible) <= edge_count) begin
        placed[32*g +: 32] = stream_fifo[i].data;
      end
    end
    stream_data = placed;
  end

  function automatic void apply_injection(injection_t item);
    Packet packet;
    if (item.number >= lane_handed[item.lane].size()) begin
      fail("hit for a packet not yet handed over");
      return;
    end
    packet = packets[lane_handed[item.lane][item.number]];
    if (item.action != 5 && !packet.changed) begin
      packet.changed = 1;
      corrupted_expect++;
    end
    case (item.action)
      1, 2: begin
        for (int k = 0; k < 4; k++) begin
          if (item.offset + k < packet.length - 6) begin
            if (item.action == 1) begin
              packet.early_change[item.offset + k] ^= item.mask[8*k +: 8];
            end else begin
              packet.late_change[item.offset + k] ^= item.mask[8*k +: 8];
            end
          end
        end
      end
      3: packet.icrc_change = packet.icrc_change ^ item.mask;
      4: packet.vcrc_change = packet.vcrc_change ^ item.mask[15:0];
      5: if (!packet.dropped) fail($sformatf("drop hit but packet %0d not dropped", packet.id));
      6: packet.bad_end = 1;
      default: fail("hit for an unknown action");
    endcase
  endfunction

  // TRACE
  int trace_until;
  bit requests_stopped;
  int in_reset;

  always @(posedge clk) begin
    if (edge_count < trace_until) begin
      $display("%0d req=%b plan v=%b sq=%b start=%b pos=%h need=%h ck=%0d cl=%0d | count=%0d take=%0d first=%0d second=%0d cut=%b | sched v=%b r=%b l=%0d | out v=%b ctrl=%h",
               edge_count, pcs_tx_req, dut.plan_valid, dut.plan_squash, dut.plan_start, dut.plan_position, dut.plan_need,
               dut.plan_cont_kind, dut.plan_cont_left, stream_count, stream_take, stream_first, stream_second, dut.cut,
               sched_valid, sched_ready, sched_lane, pcs_tx_valid, pcs_tx_ctrl);
      if (inject_plan != 0) begin
        $display("   inject v=%b pkt=%0d/%0d act=%0d/%0d done=%b hit=%b armed=%b look=%b cnt0=%0d recv=%b%b tag=%b drop=%b",
                 inject_valid, inject_packet[0], inject_packet[1], inject_action[0], inject_action[1], inject_done,
                 inject_hit, dut.u_sched.armed_valid, dut.u_sched.looking, dut.u_sched.packet_count[0],
                 dut.u_sched.record_valid[1], dut.u_sched.record_valid[0], dut.u_sched.offer_target, sched_drop);
      end
    end
  end

  // RESTART AFTER A RESET
  // A link reset loses the packets in flight and every count. The models start again with the
  // packets that were still waiting in the buffer, under new lane numbers.
  function automatic void restart_models();
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_waiting[lane][i]) packets[lane_waiting[lane][i]].number = -1;
      lane_handed[lane].delete();
      lane_used[lane] = 0;
      lane_received_blocks[lane] = 0;
      lane_fctbs_wire[lane] = 0;
      fcp_last_fccl[lane] = 0;
      fcp_last_edge[lane] = 0;
      urgent_since[lane] = -1;
    end
    lost = lost + send_order.size();
    send_order.delete();
    stream_fifo.delete();
    request_edges.delete();
    rx_state = 0;
    last_visible = 0;
    for (int i = 0; i < 4; i++) stat_sum[i] = 0;
    data_received = 0;
    link_received = 0;
    dropped_count = 0;
    corrupted_expect = 0;
    for (int e = 0; e < 2; e++) begin
      plan_queue[e].delete();
      armed_active[e] = 0;
      arm_after[e] = 0;
      inject_valid[e] <= 1'b0;
      inject_pending[e] <= 1'b0;
    end
    cap_seen_valid = 0;
    in_reset = 0;
  endfunction

  // DIRECTED FCCL STEPS
  function automatic void parse_rises();
    string item;
    int lane;
    int at;
    item = "";
    for (int i = 0; i <= rises.len(); i++) begin
      if (i == rises.len() || rises.getc(i) == ",") begin
        if (item.len() > 0) begin
          if ($sscanf(item, "%d@%d", lane, at) != 2 || lane < 0 || lane >= LANES) begin
            $fatal(1, "FAIL %s: rise '%s' is not LANE@EDGE", test_name, item);
          end
          rise_lane.push_back(lane);
          rise_edge.push_back(at);
        end
        item = "";
      end else begin
        item = {item, rises.substr(i, i)};
      end
    end
  endfunction

  // TEST SEQUENCE
  string expect_text;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lane_count));
    void'($value$plusargs("min_length=%d", min_length));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("long_percent=%d", long_percent));
    void'($value$plusargs("request_mode=%d", request_mode));
    void'($value$plusargs("request_period=%d", request_period));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("ready_period=%d", ready_period));
    void'($value$plusargs("stream_delay=%d", stream_delay));
    void'($value$plusargs("stream_jitter=%d", stream_jitter));
    void'($value$plusargs("credit_mode=%d", credit_mode));
    void'($value$plusargs("packets=%d", packet_total));
    void'($value$plusargs("measure_start=%d", measure_start));
    void'($value$plusargs("measure_beats=%d", measure_beats));
    void'($value$plusargs("fccl_mode=%d", fccl_mode));
    void'($value$plusargs("refresh=%d", refresh));
    void'($value$plusargs("urgent_bound=%d", urgent_bound));
    void'($value$plusargs("refresh_slack=%d", refresh_slack));
    void'($value$plusargs("enable_after=%d", enable_after));
    void'($value$plusargs("inject_plan=%d", inject_plan));
    void'($value$plusargs("run_limit=%d", run_limit));
    void'($value$plusargs("min_rate=%d", min_rate));
    void'($value$plusargs("mutate=%d", mutate));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("gap_at=%d", gap_at));
    void'($value$plusargs("gap_length=%d", gap_length));
    void'($value$plusargs("measure_gap=%d", measure_gap));
    void'($value$plusargs("rises=%s", rises));
    void'($value$plusargs("arm_delay=%d", arm_delay));
    void'($value$plusargs("max_cycles_per_packet=%d", max_cycles_per_packet));
    void'($value$plusargs("min_pairs=%d", min_pairs));
    if ($value$plusargs("expect_fcp=%s", expect_text)) begin
      if ($sscanf(expect_text, "%d,%d", expect_first, expect_second) != 2) begin
        $fatal(1, "FAIL %s: expect_fcp is not two lanes", test_name);
      end
    end
    parse_rises();
    trace_until = 0;
    requests_stopped = 0;
    in_reset = 0;
    void'($value$plusargs("trace=%d", trace_until));
    void'($urandom(seed));

    rst = 1'b1;
    pcs_tx_req = 1'b0;
    cfg_tx_enable = 1'b0;
    cfg_fc_refresh = 16'(refresh);
    pkt_ready = '0;
    pkt_granules = '0;
    pkt_next_ready = '0;
    pkt_next_granules = '0;
    pkt_third_ready = '0;
    pkt_third_granules = '0;
    pkt_fourth_ready = '0;
    pkt_fourth_granules = '0;
    sched_ready = 1'b0;
    stream_count = '0;
    stream_ahead = '0;
    dev_fccl = '0;
    dev_fccl_valid = '0;
    our_fccl = '0;
    inject_valid = '0;
    inject_lane = '0;
    inject_packet = '0;
    inject_offset = '0;
    inject_action = '0;
    inject_mask = '0;
    inject_pending = '0;
    arm_after = '{0, 0};
    for (int lane = 0; lane < LANES; lane++) begin
      lane_used[lane] = 0;
      lane_received_blocks[lane] = 0;
      lane_fctbs_wire[lane] = 0;
      fccl_value[lane] = 64 + 16 * lane;
      fcp_last_fccl[lane] = 0;
      fcp_last_edge[lane] = 0;
      urgent_since[lane] = -1;
    end
    for (int i = 0; i < 4; i++) stat_sum[i] = 0;
    errors = 0;
    cap_seen_valid = 0;
    edge_count = 0;
    data_received = 0;
    link_received = 0;
    dropped_count = 0;
    corrupted_expect = 0;
    rate_total = 0;
    rate_busy = 0;
    measured_beats = 0;
    window_start = (measure_gap != 0) ? 32'h7FFF_FFFF : measure_start;  // set in the gap
    generated = 0;
    cut_count = 0;
    lost = 0;
    handed = 0;
    inject_hits = 0;
    inject_misses = 0;
    last_visible = 0;
    requested_beats = 0;
    beat_request_edge = -1;
    gap_beat_seen = 0;
    window_packets = 0;
    last_handover = 0;
    pause_min = -1;
    pause_max = 0;
    pair_count = 0;
    armed_at = '{-1, -1};
    pair_armed = 0;
    ready_after = 0;

    if (inject_plan == 1) begin
      for (int i = 0; i < planned_lengths.size(); i++) begin
        Packet packet;
        int id;
        int length;
        id = packets.size();
        length = planned_lengths[i];
        packet = new(id, 0, length);
        packets.push_back(packet);
        lane_waiting[0].push_back(packet.id);
      end
      packet_total = 0;
    end
    load_injection_plan();

    repeat (8) @(posedge clk);

    // Run until every packet is generated and handed over and the wire is quiet.
    while (edge_count < run_limit) begin
      @(posedge clk);
      if (generated >= packet_total && handed == packets.size() && send_order.size() == 0 && stream_fifo.size() == 0
          && rx_state == 0 && (measure_beats == 0 || measured_beats >= measure_beats)
          && plan_queue[0].size() == 0 && plan_queue[1].size() == 0 && !armed_active[0] && !armed_active[1]) begin
        break;
      end
    end
    // No request, no new flow control packet: the pipeline then drains completely.
    requests_stopped = 1;
    repeat (40) @(posedge clk);

    // CLOSING CHECKS
    if (edge_count >= run_limit) fail($sformatf("run limit reached: %0d of %0d handed, %0d waiting for the wire",
                                                handed, packets.size(), send_order.size()));
    if (expect_first >= 0 && !gap_beat_seen) fail("no beat after the gap");
    if (stat_sum[0] != data_received) fail($sformatf("TX_PACKETS %0d, received %0d", stat_sum[0], data_received));
    if (stat_sum[1] != dropped_count) fail($sformatf("TX_DROPPED %0d, dropped %0d", stat_sum[1], dropped_count));
    if (stat_sum[2] != corrupted_expect) fail($sformatf("TX_CORRUPTED %0d, expected %0d", stat_sum[2], corrupted_expect));
    if (stat_sum[3] != link_received) fail($sformatf("TX_LINK_PACKETS %0d, received %0d", stat_sum[3], link_received));
    for (int lane = 0; lane < LANES; lane++) begin
      int credit;
      if (32'(tx_fctbs[lane]) != lane_fctbs_wire[lane]) begin
        fail($sformatf("lane %0d FCTBS register %0d, wire %0d", lane, tx_fctbs[lane], lane_fctbs_wire[lane]));
      end
      credit = dev_fccl_valid[lane] ? (32'(dev_fccl[lane]) - lane_used[lane] + 4096) % 4096 : 0;
      if (32'(tx_credit[lane]) != credit) begin
        fail($sformatf("lane %0d credit register %0d, expected %0d", lane, tx_credit[lane], credit));
      end
    end

    $display("test %s: %0d data packets, %0d flow control packets, %0d dropped, %0d changed, %0d hits, %0d misses, %0d cuts",
             test_name, data_received, link_received, dropped_count, corrupted_expect, inject_hits, inject_misses, cut_count);
    $display("FIGURE %s_pairs %0d (of %0d hand-overs)", test_name, pair_count, handed - pair_count);
    if (pair_count < min_pairs) fail($sformatf("%0d pair hand-overs, fewer than %0d", pair_count, min_pairs));
    if (inject_plan >= 4 && pair_armed < 2 * pair_injections) begin
      fail($sformatf("%0d injections armed, fewer than %0d", pair_armed, 2 * pair_injections));
    end
    if (max_cycles_per_packet > 0 && measure_beats == 0) fail("a bound on cycles per packet needs measure_beats");
    if (reset_at > 0) $display("test %s: %0d packets lost in the reset at edge %0d", test_name, lost, reset_at);
    if (measure_beats > 0) begin
      $display("FIGURE %s_rate_pct %0.2f (%0d of %0d granules over %0d beats)", test_name,
               100.0 * real'(rate_busy) / real'(rate_total), rate_busy, rate_total, measured_beats);
      if (measured_beats < measure_beats) fail("measurement window not reached");
      if (100.0 * real'(rate_busy) < real'(min_rate) * real'(rate_total)) fail($sformatf("rate below %0d%%", min_rate));
      $display("FIGURE %s_cycles_per_packet %0.2f (%0d data packets over %0d beats, pauses of %0d to %0d cycles)",
               test_name, real'(measured_beats) / real'(window_packets), window_packets, measured_beats, pause_min,
               pause_max);
      // One packet of slack covers a window edge that cuts a packet.
      if (max_cycles_per_packet > 0 && (window_packets + 1) * max_cycles_per_packet < measured_beats) begin
        fail($sformatf("%0d data packets in %0d beats, fewer than one per %0d", window_packets, measured_beats,
                       max_cycles_per_packet));
      end
    end
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d errors", test_name, errors);
    end
  end

endmodule
