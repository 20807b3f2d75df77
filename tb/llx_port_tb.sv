`timescale 1ns/1ps

module llx_port_tb;
  import llx_tb_pkg::*;

  // PORTS OF THE DESIGN
  logic           clk_link = 1'b0;
  logic           rst_link_n = 1'b0;
  logic           div_sync = 1'b0;
  logic [1:0]     div_phase;
  logic           pcs_rx_valid = 1'b0;
  logic [511:0]   pcs_rx_data = '0;
  logic [63:0]    pcs_rx_ctrl = '0;
  logic           pcs_tx_req = 1'b0;
  logic           pcs_tx_valid;
  logic [511:0]   pcs_tx_data;
  logic [63:0]    pcs_tx_ctrl;
  logic           gen_valid = 1'b0;
  logic           gen_word_valid = 1'b0;
  logic [2:0]     gen_lane = '0;
  logic [1023:0]  gen_data = '0;
  logic [3:0]     gen_desc_valid = '0;
  logic [63:0]    gen_desc = '0;
  logic [7:0]     gen_ready;
  logic           ana_valid;
  logic           ana_word_valid;
  logic [2:0]     ana_lane;
  logic [1023:0]  ana_data;
  logic [3:0]     ana_desc_valid;
  logic [255:0]   ana_desc;
  logic           ana_ready = 1'b0;
  logic           cap_req = 1'b0;
  logic [8:0]     cap_addr = '0;
  logic           cap_valid;
  logic [255:0]   cap_data;
  logic           clk_reg = 1'b0;
  logic           rst_reg_n = 1'b0;
  logic           reg_req = 1'b0;
  logic           reg_write = 1'b0;
  logic [15:0]    reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic           reg_ack;
  logic           reg_error;
  logic [31:0]    reg_rdata;
  logic           scan_clk = 1'b0;
  logic           scan_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;

  llx_port dut (
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .div_sync       (div_sync),
    .div_phase      (div_phase),
    .pcs_rx_valid   (pcs_rx_valid),
    .pcs_rx_data    (pcs_rx_data),
    .pcs_rx_ctrl    (pcs_rx_ctrl),
    .pcs_tx_req     (pcs_tx_req),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_tx_data    (pcs_tx_data),
    .pcs_tx_ctrl    (pcs_tx_ctrl),
    .gen_valid      (gen_valid),
    .gen_word_valid (gen_word_valid),
    .gen_lane       (gen_lane),
    .gen_data       (gen_data),
    .gen_desc_valid (gen_desc_valid),
    .gen_desc       (gen_desc),
    .gen_ready      (gen_ready),
    .ana_valid      (ana_valid),
    .ana_word_valid (ana_word_valid),
    .ana_lane       (ana_lane),
    .ana_data       (ana_data),
    .ana_desc_valid (ana_desc_valid),
    .ana_desc       (ana_desc),
    .ana_ready      (ana_ready),
    .cap_req        (cap_req),
    .cap_addr       (cap_addr),
    .cap_valid      (cap_valid),
    .cap_data       (cap_data),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  string parts[$];                  // parts of a run, in order
  int errors = 0;
  int max_errors = 1;
  int watchdog_edges = 60000;
  bit verbose = 1'b0;
  int edge_num = 0;
  event tick;
  bit checks_on = 1'b0;
  bit reg_in_reset = 1'b1;

  // THROUGHPUT WINDOW
  bit tx_window = 1'b0;
  bit rx_window = 1'b0;
  int tx_granules_total = 0;
  int tx_granules_busy = 0;
  int tx_window_packets = 0;
  int rx_window_offered = 0;
  int rx_window_blocked = 0;
  int rx_window_delivered = 0;
  int rx_window_stored = 0;
  int rx_window_id = 0;
  bit tx_disable_strict = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d (%0s): %0s", edge_num, test_name, message);
    if (errors >= max_errors) $finish;
  endfunction

  function automatic void note(string message);
    $display("edge %0d: %0s", edge_num, message);
  endfunction

  function automatic int round_up(int value, int unit);
    return (value + unit - 1) / unit * unit;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  // CLOCKS
  real period_ns = 0.7407;

  initial begin
    string text;
    realtime high;
    realtime low;
    if ($value$plusargs("period_ns=%0s", text)) period_ns = text.atoreal();
    high = period_ns / 2.0;
    low = period_ns - high;
    forever begin
      #(low) clk_link = 1'b1;
      #(high) clk_link = 1'b0;
    end
  end

  always #5 clk_reg = ~clk_reg;

  always @(posedge clk_link) edge_num++;

  // DIVIDER MODEL
  // The phase of the cycle started by edge n follows the sync seen at edge n - 3.
  bit [3:0] sync_seen = '0;
  int phase = -1;
  int phase_prev = -1;
  int next_phase = -1;
  bit half_edge = 1'b0;
  bit quarter_edge = 1'b0;

  function automatic void divider_step();
    sync_seen = {sync_seen[2:0], div_sync === 1'b1};
    phase_prev = phase;
    if (sync_seen[3]) phase = 1;
    else if (phase >= 0) phase = (phase + 1) % 4;
    half_edge = phase == 0 || phase == 2;
    quarter_edge = phase == 0;
    if (sync_seen[2]) next_phase = 1;
    else if (phase >= 0) next_phase = (phase + 1) % 4;
    else next_phase = -1;
    if (checks_on && phase_prev >= 0 && div_phase !== 2'(phase_prev))
      fail($sformatf("div_phase %0d, the reference divider had phase %0d in the previous cycle", div_phase, phase_prev));
  endfunction

  // RESET STATE
  bit link_in_reset = 1'b1;
  int link_assert_edge = 0;
  int link_release_edge = -1;
  int half_since_assert = 0;
  int quarter_since_assert = 0;
  int half_since_release = 0;
  int quarter_since_release = 0;
  bit gen_ready_pending = 1'b0;
  bit [7:0] gen_ready_risen = '0;
  int reset_settle_edges = 4;  // synchronizer allowance, in cycles of each domain

  function automatic void reset_state_checks();
    if (link_in_reset) begin
      if (half_edge) half_since_assert++;
      if (quarter_edge) quarter_since_assert++;
      if (!checks_on) return;
      if (edge_num - link_assert_edge >= 2 && pcs_tx_valid !== 1'b0) fail("pcs_tx_valid is not 0 during the link reset");
      if (half_since_assert >= 2 && gen_ready !== 8'h00) fail("gen_ready is not 0 during the link reset");
      if (half_since_assert >= 2 && ana_valid !== 1'b0) fail("ana_valid is not 0 during the link reset");
      if (quarter_since_assert >= 2 && cap_valid !== 1'b0) fail("cap_valid is not 0 during the link reset");
      return;
    end
    if (half_edge) half_since_release++;
    if (quarter_edge) quarter_since_release++;
    // Traffic resumes as soon as a lane is ready, and a lane may then drop gen_ready again while its
    // descriptor groups wait, so each lane must only have risen once by then.
    if (gen_ready_pending && half_edge) gen_ready_risen |= gen_ready;
    if (gen_ready_pending && half_since_release > 16) begin
      gen_ready_pending = 1'b0;
      if (gen_ready_risen !== 8'hFF)
        fail($sformatf("gen_ready rose on lanes %b only within 16 half cycles after the link reset ended", gen_ready_risen));
    end
  endfunction

  // REGISTER SHADOWS
  int crc_slots = 2;
  int short_length = 34;
  int cfg_refresh = 1024;
  int refresh_previous = 1024;
  int refresh_change_edge = 0;
  int cfg_flush = 64;
  bit cfg_rx_enable = 1'b1;
  bit cfg_tx_enable = 1'b1;
  int cfg_rx_rows[LANES];
  int cfg_rx_entries[LANES];
  int credit_limit[LANES];     // largest credit the design may advertise
  int credit_override[LANES];  // -1: none
  bit cap_enable = 1'b0;
  bit cap_rx = 1'b0;
  bit cap_tx = 1'b0;
  bit [7:0] cap_lanes = '0;
  bit [7:0] cap_opcode = '0;
  bit [7:0] cap_opcode_mask = '0;

  function automatic void shadows_reset();
    refresh_previous = max2(cfg_refresh, 1024);
    refresh_change_edge = edge_num;
    cfg_refresh = 1024;
    cfg_flush = 64;
    cfg_rx_enable = 1'b1;
    cfg_tx_enable = 1'b1;
    for (int v = 0; v < LANES; v++) begin
      cfg_rx_rows[v] = 32;
      cfg_rx_entries[v] = 32;
      credit_override[v] = -1;
      credit_limit[v] = 32;
    end
    cap_enable = 1'b0;
    cap_rx = 1'b0;
    cap_tx = 1'b0;
    cap_lanes = '0;
  endfunction

  function automatic void update_credit_limit(int v);
    credit_limit[v] = min2(min2(2 * cfg_rx_rows[v], cfg_rx_entries[v]), 2047);
  endfunction

  // TRANSMIT PORT MONITOR
  bit txreq_history[64];
  int tx_mode = 0;          // 0 every cycle, 1 three in five, 2 none
  bit tx_strict = 1'b0;
  int tx_state = 0;         // 0 between packets, 1 data packet, 2 link packet
  octets_t tx_bytes;
  int tx_need = 0;
  int tx_lane = 0;
  int tx_start_edge = 0;
  tx_packet tx_current;
  octets_t tx_expect_wire;
  byte unsigned tx_expect_end;
  tx_packet tx_expect[LANES][$];
  int dut_sent_blocks[LANES];
  int dev_abr[LANES];
  int dev_fctbs[LANES];
  int dev_fccl_max[LANES];
  int dut_fccl[LANES];
  bit dut_fccl_valid[LANES];
  int last_fc_edge[LANES];
  int fc_slack = 48;
  int tx_link_seen = 0;
  int tx_data_seen = 0;
  int tx_changed_seen = 0;
  int tx_dropped_seen = 0;
  int tx_lane_seen[LANES];
  int tx_max_beats = 1;
  int fc_log_edge[$];
  int fc_log_lane[$];
  int fc_log_fccl[$];
  bit fc_logging = 1'b0;
  bit [15:0] tx_offsets = '0;
  int tx_start_granule = 0;

  typedef struct {
    int lane;
    int number;
    int edge_seen;
    int granule;
  } tx_start_t;
  tx_start_t tx_starts[$];
  bit tx_start_logging = 1'b0;

  typedef struct {
    int lane;
    int number;
    int offset;
    int action;
    bit [31:0] mask;
  } injection_t;
  injection_t injections[$];

  function automatic bit tx_req_pattern(int at_edge);
    case (tx_mode)
      0: return 1'b1;
      1: return (at_edge % 5) inside {0, 1, 3};
      default: return 1'b0;
    endcase
  endfunction

  // Expected wire bytes of a generator packet, with the script's changes
  function automatic void tx_expected(tx_packet packet, output octets_t sent, output byte unsigned end_symbol,
                                      output bit dropped, output bit changed);
    octets_t body;
    bit [31:0] icrc_mask;
    bit [15:0] vcrc_mask;
    body = packet.body;
    icrc_mask = '0;
    vcrc_mask = '0;
    end_symbol = SYM_EGP;
    dropped = 1'b0;
    changed = 1'b0;
    foreach (injections[i]) begin
      if (injections[i].lane != packet.lane || injections[i].number != packet.number) continue;
      case (injections[i].action)
        ACT_DATA: begin
          for (int k = 0; k < 4; k++) body[injections[i].offset + k] ^= injections[i].mask[8*k +: 8];
          changed = 1'b1;
        end
        ACT_ICRC: begin
          icrc_mask ^= injections[i].mask;
          changed = 1'b1;
        end
        ACT_VCRC: begin
          vcrc_mask ^= injections[i].mask[15:0];
          changed = 1'b1;
        end
        ACT_DROP: dropped = 1'b1;
        ACT_EBP: begin
          end_symbol = SYM_EBP;
          changed = 1'b1;
        end
        default: ;
      endcase
    end
    sent = seal(body, icrc_mask, vcrc_mask);
    foreach (injections[i]) begin
      if (injections[i].lane != packet.lane || injections[i].number != packet.number) continue;
      if (injections[i].action == ACT_DATA_LATE) begin
        for (int k = 0; k < 4; k++) sent[injections[i].offset + k] ^= injections[i].mask[8*k +: 8];
        changed = 1'b1;
      end
    end
  endfunction

  function automatic bit tx_predicted_drop(tx_packet packet);
    foreach (injections[i])
      if (injections[i].lane == packet.lane && injections[i].number == packet.number && injections[i].action == ACT_DROP)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void tx_port_step();
    bit expected;
    int errors_before;
    expected = txreq_history[(edge_num - TX_REQ_LATENCY) & 63];
    if (!checks_on) return;
    if (link_in_reset) return;
    if ($isunknown(pcs_tx_valid) && edge_num - link_release_edge > reset_settle_edges) begin
      fail("pcs_tx_valid is unknown");
      return;
    end
    if (pcs_tx_valid === 1'b1 && !expected) begin
      fail("pcs_tx_valid without a request 14 cycles earlier");
      return;
    end
    if (tx_strict && expected && pcs_tx_valid !== 1'b1) begin
      fail("no pcs_tx_valid 14 cycles after pcs_tx_req");
      return;
    end
    if (!tx_strict && expected && pcs_tx_valid !== 1'b1 && edge_num - link_release_edge > 40)
      fail("the transmit port answers no request 40 cycles after the link reset");
    if (pcs_tx_valid !== 1'b1) return;
    tx_strict = 1'b1;
    errors_before = errors;
    for (int g = 0; g < 16 && errors == errors_before; g++) tx_granule(g, pcs_tx_data[32*g +: 32], pcs_tx_ctrl[4*g +: 4]);
  endfunction

  function automatic void tx_granule(int index, logic [31:0] data, logic [3:0] ctrl);
    bit busy;
    busy = 1'b1;
    if (tx_state == 0) begin
      if (ctrl === 4'hF && data === {4{SYM_IDLE}}) begin
        busy = 1'b0;
      end else if (ctrl === 4'b0001 && data[7:0] == SYM_SDP) begin
        tx_state = 1;
        tx_bytes.delete();
        tx_start_edge = edge_num;
        tx_start_granule = index;
        tx_offsets[index] = 1'b1;
        for (int j = 1; j < 4; j++) tx_bytes.push_back(data[8*j +: 8]);
        tx_begin_data();
      end else if (ctrl === 4'b0001 && data[7:0] == SYM_SLP) begin
        tx_state = 2;
        tx_need = 6;
        tx_bytes.delete();
        for (int j = 1; j < 4; j++) tx_bytes.push_back(data[8*j +: 8]);
      end else begin
        fail($sformatf("transmit granule %h/%b between packets is neither IDLE nor a start", data, ctrl));
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (tx_state == 0) begin
          fail("transmit granule continues after an end symbol");
          break;
        end
        if (tx_bytes.size() < tx_need) begin
          if (ctrl[j] !== 1'b0) begin
            fail($sformatf("control symbol %h inside a transmitted packet at byte %0d", data[8*j +: 8], tx_bytes.size()));
            tx_state = 0;
            break;
          end
          tx_bytes.push_back(data[8*j +: 8]);
        end else begin
          if (j != 3 || ctrl[j] !== 1'b1) begin
            fail($sformatf("transmitted packet of %0d bytes does not end in byte 3 of a granule", tx_need));
            tx_state = 0;
            break;
          end
          if (tx_state == 1) tx_end_data(data[8*j +: 8]);
          else tx_end_link(data[8*j +: 8]);
          tx_state = 0;
        end
      end
    end
    if (tx_window) begin
      tx_granules_total++;
      if (busy) tx_granules_busy++;
    end
  endfunction

  function automatic void tx_begin_data();
    int lane;
    bit dropped;
    bit changed;
    lane = tx_bytes[0] >> 4;
    tx_lane = lane;
    if (lane >= LANES) begin
      fail($sformatf("transmitted data packet on lane %0d", lane));
      tx_state = 0;
      return;
    end
    while (tx_expect[lane].size() > 0 && tx_predicted_drop(tx_expect[lane][0])) begin
      void'(tx_expect[lane].pop_front());
      tx_dropped_seen++;
    end
    if (tx_expect[lane].size() == 0) begin
      fail($sformatf("transmitted data packet on lane %0d that the generator did not send", lane));
      tx_state = 0;
      return;
    end
    tx_current = tx_expect[lane].pop_front();
    if (tx_start_logging) tx_starts.push_back('{lane, tx_current.number, tx_start_edge, tx_start_granule});
    tx_expected(tx_current, tx_expect_wire, tx_expect_end, dropped, changed);
    if (changed) tx_changed_seen++;
    tx_need = tx_expect_wire.size();
  endfunction

  function automatic void tx_end_data(byte unsigned end_symbol);
    int lane;
    int blocks;
    lane = tx_lane;
    for (int k = 0; k < tx_need; k++) begin
      if (tx_bytes[k] != tx_expect_wire[k]) begin
        fail($sformatf("transmitted packet %0d of lane %0d, byte %0d is %h, expected %h (length %0d)",
                       tx_current.number, lane, k, tx_bytes[k], tx_expect_wire[k], tx_need));
        return;
      end
    end
    if (end_symbol != tx_expect_end)
      fail($sformatf("transmitted packet %0d of lane %0d ends with %h, expected %h", tx_current.number, lane, end_symbol,
                     tx_expect_end));
    blocks = blocks_of(tx_need);
    dut_sent_blocks[lane] += blocks;
    if (dut_sent_blocks[lane] > dev_fccl_max[lane])
      fail($sformatf("lane %0d sent %0d blocks against a credit limit of %0d from the device", lane,
                     dut_sent_blocks[lane], dev_fccl_max[lane]));
    if (!cfg_tx_enable && tx_disable_strict) fail("data packet sent while transmit is disabled");
    dev_abr[lane] += blocks;
    tx_data_seen++;
    tx_last_start_edge = edge_num;
    tx_lane_seen[lane]++;
    tx_max_beats = max2(tx_max_beats, (tx_need + 2 + 63) / 64);
    if (tx_window) tx_window_packets++;
    capture_note(1'b1, lane, tx_start_edge, tx_start_granule, tx_bytes);
    if (verbose) note($sformatf("tx lane %0d packet %0d length %0d", lane, tx_current.number, tx_need));
  endfunction

  function automatic void tx_end_link(byte unsigned end_symbol);
    int op;
    int vl;
    int fctbs;
    int fccl;
    int advertised;
    octets_t head;
    bit [15:0] crc;
    if (end_symbol != SYM_EGP) fail($sformatf("flow control packet ends with %h", end_symbol));
    for (int k = 0; k < 4; k++) head.push_back(tx_bytes[k]);
    crc = crc16_of(head);
    if (crc != {tx_bytes[5], tx_bytes[4]}) fail($sformatf("flow control packet with LPCRC %h, expected %h",
                                                           {tx_bytes[5], tx_bytes[4]}, crc));
    op = tx_bytes[0] >> 4;
    fctbs = {tx_bytes[0][3:0], tx_bytes[1]};
    vl = tx_bytes[2] >> 4;
    fccl = {tx_bytes[2][3:0], tx_bytes[3]};
    tx_link_seen++;
    if (op > 1) fail($sformatf("flow control packet with Op %0d", op));
    if (vl >= LANES) begin
      fail($sformatf("flow control packet for lane %0d", vl));
      return;
    end
    if (fctbs != (dev_abr[vl] & 12'hFFF))
      fail($sformatf("flow control packet of lane %0d carries FCTBS %0d, the lane has sent %0d blocks", vl, fctbs,
                     dev_abr[vl]));
    advertised = (fccl - dev_fctbs[vl]) & 12'hFFF;
    if (advertised < 2048) begin
      if (advertised > max2(credit_limit[vl], credit_override[vl]))
        fail($sformatf("lane %0d advertises %0d blocks (FCCL %0d, %0d blocks sent), more than its %0d", vl, advertised,
                       fccl, dev_fctbs[vl], max2(credit_limit[vl], credit_override[vl])));
    end else if (4096 - advertised > 512) begin
      fail($sformatf("lane %0d FCCL %0d lies %0d blocks behind the blocks sent", vl, fccl, 4096 - advertised));
    end
    if (last_fc_edge[vl] >= 0 && edge_num - last_fc_edge[vl] > refresh_limit() + fc_slack + 2 * tx_max_beats)
      fail($sformatf("lane %0d flow control packets %0d cycles apart", vl, edge_num - last_fc_edge[vl]));
    last_fc_edge[vl] = edge_num;
    dut_fccl[vl] = fccl;
    dut_fccl_valid[vl] = 1'b1;
    if (fc_logging) begin
      fc_log_edge.push_back(edge_num);
      fc_log_lane.push_back(vl);
      fc_log_fccl.push_back(fccl);
    end
  endfunction

  function automatic void refresh_watch();
    if (!checks_on || link_in_reset || tx_mode == 2) return;
    for (int v = 0; v < LANES; v++) begin
      int since;
      since = max2(last_fc_edge[v], link_release_edge);
      if (edge_num - since > refresh_limit() + fc_slack + 2 * tx_max_beats + 64) begin
        fail($sformatf("no flow control packet for lane %0d in %0d cycles", v, edge_num - since));
        last_fc_edge[v] = edge_num;
      end
    end
  endfunction


  // DEVICE MODEL ON THE RECEIVE PORT
  bit [35:0] wire_q[$];          // granule: control flags over data
  rx_packet wire_packet[$];
  bit wire_first[$];
  bit wire_last[$];
  rx_packet rx_log[$];
  rx_packet rx_expect[LANES][$];
  rx_packet dev_directed[$];
  int dev_fc_q[$];
  octets_t dev_fc_raw[$];        // prepared link packets, bad ones among them
  int dev_mode = 0;              // 0 off, 1 random lanes, 2 rotating lanes
  bit [7:0] dev_lanes = 8'hFF;
  int dev_length_low = 34;
  int dev_length_high = 34;
  int dev_opcode = -1;
  int dev_rr = 0;
  int dev_fc_period = 15;
  int dev_fc_lane = 0;
  int dev_fc_next = 0;
  int dev_fc_skip = 0;       // frames sent ahead of a due flow control packet, so that it lands at any offset
  int dev_fc_all_beats = 0;
  int dev_grant[LANES];
  bit dev_starved[LANES];
  int dev_fc_good_sent = 0;
  int rx_valid_mode = 0;         // 0 every cycle, 1 three in five
  int rx_number = 0;
  int lane_last_end[LANES];
  int lane_queued_end[LANES];
  int rx_stored_sent = 0;
  int rx_dropped_sent = 0;
  int dev_burst_left = 0;        // short packets still to send back to back, regardless of credit
  int beats_three_ends = 0;
  bit [15:0] rx_offsets = '0;
  bit [15:0] rx_fc_offsets = '0;
  bit dev_follow = 1'b0;  // a frame without end symbol must be followed by a start at once
  int rx_granule = 0;      // granule of the beat being filled
  int burst_pending = 0;   // bursts of three 26-byte packets that end in one beat
  int burst_lanes[3] = '{0, 1, 2};

  function automatic bit rx_beat_pattern(int at_edge);
    if (rx_valid_mode == 1) return (at_edge % 5) inside {0, 2, 3};
    return 1'b1;
  endfunction

  function automatic int dev_available(int v);
    int available;
    if (!dut_fccl_valid[v]) return 0;
    available = (dut_fccl[v] - dev_fctbs[v]) & 12'hFFF;
    return available >= 2048 ? 0 : available;
  endfunction

  function automatic bit in_flush_zone(int v);
    int gap;
    if (lane_last_end[v] < 0) return 1'b0;
    gap = edge_num + 1 - lane_last_end[v];
    return gap >= cfg_flush - 6 && gap <= cfg_flush + 6;
  endfunction

  function automatic void push_granule(bit [31:0] data, bit [3:0] ctrl, rx_packet packet, bit first, bit last);
    wire_q.push_back({ctrl, data});
    wire_packet.push_back(packet);
    wire_first.push_back(first);
    wire_last.push_back(last);
  endfunction

  function automatic void push_idle();
    push_granule({4{SYM_IDLE}}, 4'hF, null, 1'b0, 1'b0);
  endfunction

  // Splits start symbol, bytes and end symbol into granules.
  function automatic void push_frame(byte unsigned start, octets_t bytes, byte unsigned end_symbol, rx_packet packet);
    octets_t frame;
    bit [7:0] ctrl_bits[$];
    int count;
    frame.push_back(start);
    ctrl_bits.push_back(1);
    foreach (bytes[i]) begin
      frame.push_back(bytes[i]);
      ctrl_bits.push_back(0);
    end
    if (end_symbol != 0) begin
      frame.push_back(end_symbol);
      ctrl_bits.push_back(1);
    end
    if (frame.size() % 4 != 0) begin
      fail($sformatf("bench frame of %0d bytes is not whole granules", frame.size()));
      return;
    end
    count = frame.size() / 4;
    for (int g = 0; g < count; g++) begin
      bit [31:0] data;
      bit [3:0] ctrl;
      for (int j = 0; j < 4; j++) begin
        data[8*j +: 8] = frame[4*g + j];
        ctrl[j] = ctrl_bits[4*g + j][0];
      end
      push_granule(data, ctrl, packet, g == 0, g == count - 1);
    end
  endfunction

  function automatic void dev_push_fc(int v);
    octets_t bytes;
    int fccl;
    fccl = dev_abr[v] + dev_grant[v];
    dev_fccl_max[v] = max2(dev_fccl_max[v], fccl);
    bytes = fc_packet(0, v, dev_fctbs[v] & 12'hFFF, fccl & 12'hFFF, 16'h0);
    push_frame(SYM_SLP, bytes, SYM_EGP, null);
    dev_fc_good_sent++;
  endfunction

  function automatic rx_packet rx_good(int lane, int length, int opcode);
    rx_packet packet;
    octets_t body;
    packet = new();
    packet.lane = lane;
    body = make_body(lane, length, byte'(opcode < 0 ? rand32() : opcode));
    packet.packet = seal(body, 32'h0, 16'h0);
    packet.sent = packet.packet;
    packet.end_symbol = SYM_EGP;
    packet.blocks = blocks_of(length);
    packet.length_low = (length - 2) / 4;
    packet.length_high = packet.length_low;
    packet.compare_bytes = length - 2;
    packet.check_crc = 1'b1;
    packet.icrc_good = 1'b1;
    packet.vcrc_good = 1'b1;
    packet.judge_vcrc = 1'b1;
    packet.check_vcrc_field = 1'b1;
    packet.vcrc_field = {packet.packet[length - 1], packet.packet[length - 2]};
    packet.ignore_credit = 1'b0;
    packet.flush = 2;
    return packet;
  endfunction

  // A data packet below the shortest legal length, with the PktLen that its length gives. The port stores it
  // with the ICRC good flag clear.
  function automatic rx_packet rx_short(int lane, int length);
    rx_packet packet;
    packet = new();
    packet.lane = lane;
    for (int k = 0; k < length; k++) packet.packet.push_back(byte'(rand32()));
    packet.packet[0] = {4'(lane), 4'h0};
    packet.packet[1] = {packet.packet[1][7:4], 4'h2};
    packet.packet[4] = 8'h00;
    packet.packet[5] = 8'((length - 2) / 4);
    packet.sent = packet.packet;
    packet.end_symbol = SYM_EGP;
    packet.blocks = 1;
    packet.length_low = (length - 2) / 4;
    packet.length_high = packet.length_low;
    packet.compare_bytes = length - 2;
    packet.check_crc = 1'b1;
    packet.icrc_good = 1'b0;
    packet.judge_vcrc = 1'b0;
    packet.check_vcrc_field = 1'b1;
    packet.vcrc_field = {packet.packet[length - 1], packet.packet[length - 2]};
    packet.ignore_credit = 1'b1;
    packet.cut_allowed = 1'b1;
    packet.lose_allowed = 1'b1;
    packet.flush = 2;
    return packet;
  endfunction

  function automatic int dev_pick_length();
    int span;
    span = (dev_length_high - dev_length_low) / 4;
    return dev_length_low + 4 * below(span + 1);
  endfunction

  function automatic int dev_pick_lane(int blocks, output bit credit_blocked);
    int candidates[$];
    bit any_credit;
    any_credit = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      int v;
      v = dev_mode == 2 ? (dev_rr + 1 + k) % LANES : k;
      if (!dev_lanes[v]) continue;
      if (dev_available(v) < blocks) begin
        dev_starved[v] = 1'b1;
        continue;
      end
      any_credit = 1'b1;
      if (in_flush_zone(v)) continue;
      candidates.push_back(v);
    end
    credit_blocked = !any_credit;
    if (candidates.size() == 0) return -1;
    if (dev_mode == 2) begin
      dev_rr = candidates[0];
      return candidates[0];
    end
    return candidates[below(candidates.size())];
  endfunction

  function automatic bit directed_ready(rx_packet packet);
    if (packet.lane >= LANES) return 1'b1;
    if (!packet.ignore_credit && dev_available(packet.lane) < packet.blocks) return 1'b0;
    return !in_flush_zone(packet.lane);
  endfunction

  // A packet queued behind another of its lane is judged from that packet's end, not from the lane's last
  // end on the wire.
  function automatic void dev_send(rx_packet packet);
    int last_end;
    int frame_granules;
    packet.start_edge = edge_num + 1 + (rx_granule + wire_q.size()) / 16;
    packet.counted = rx_window ? rx_window_id : 0;
    if (packet.lane < LANES && cfg_rx_enable) begin
      packet.stored = 1'b1;
      packet.number = rx_number++;
      last_end = max2(lane_last_end[packet.lane], lane_queued_end[packet.lane]);
      // A lane whose read side is busy may wait up to four times the flush time, so new_word is known
      // only below the flush time and past that bound.
      if (last_end < 0) packet.flush = 2;
      else if (packet.start_edge - last_end > min2(4 * cfg_flush, 4095) + 6) packet.flush = 1;
      else if (packet.start_edge - last_end < cfg_flush - 6) packet.flush = 0;
      else packet.flush = 2;
      frame_granules = (packet.sent.size() + 1 + (packet.end_symbol != 0 ? 1 : 0) + 3) / 4;
      lane_queued_end[packet.lane] = edge_num + 1 + (rx_granule + wire_q.size() + frame_granules - 1) / 16;
      if (packet.lose_allowed) packet.flush = 2;
      rx_expect[packet.lane].push_back(packet);
      rx_stored_sent++;
    end else begin
      packet.stored = 1'b0;
      rx_dropped_sent++;
    end
    if (packet.lane < LANES) dev_fctbs[packet.lane] += packet.blocks;
    if (rx_window) rx_window_offered++;
    if (rx_window && packet.stored) rx_window_stored++;
    rx_log.push_back(packet);
    if (packet.lane < LANES && packet.stored && packet.end_symbol != 0)
      capture_note(1'b0, packet.lane, packet.start_edge, (rx_granule + wire_q.size()) % 16, packet.packet);
    push_frame(SYM_SDP, packet.sent, packet.end_symbol, packet);
    dev_follow = packet.end_symbol == 0;
    if (verbose)
      note($sformatf("rx lane %0d packet %0d length %0d sent from edge %0d, %0d granules queued", packet.lane,
                     packet.stored ? packet.number : -1, packet.packet.size(), packet.start_edge, wire_q.size()));
  endfunction

  function automatic void dev_refill();
    bit blocked;
    if (dev_follow && dev_directed.size() > 0) begin
      dev_send(dev_directed.pop_front());
      return;
    end
    dev_follow = 1'b0;
    if (dev_fc_raw.size() > 0) begin
      push_frame(SYM_SLP, dev_fc_raw.pop_front(), SYM_EGP, null);
      return;
    end
    if (dev_fc_q.size() > 0 && dev_fc_skip == 0) begin
      dev_push_fc(dev_fc_q.pop_front());
      return;
    end
    if (dev_fc_skip > 0) dev_fc_skip--;
    if (dev_burst_left > 0) begin
      dev_send(rx_short(below(LANES), dev_pick_length()));
      dev_burst_left--;
      return;
    end
    if (dev_directed.size() > 0) begin
      if (directed_ready(dev_directed[0])) begin
        rx_packet packet;
        int ending;
        packet = dev_directed.pop_front();
        dev_send(packet);
        // Idle to the end of the beat and one beat more, so that no beat holds two directed packet ends.
        if (packet.end_symbol != 0) begin
          ending = rx_granule + wire_q.size();
          repeat ((16 - ending % 16) % 16 + 16) push_idle();
        end
      end else push_idle();
      return;
    end
    if (dev_mode != 0) begin
      int length;
      int lane;
      length = dev_pick_length();
      lane = dev_pick_lane(blocks_of(length), blocked);
      if (lane >= 0) begin
        dev_send(rx_good(lane, length, dev_opcode));
        return;
      end
      if (blocked && rx_window) rx_window_blocked++;
    end
    push_idle();
  endfunction

  function automatic void device_timers();
    if (link_in_reset) return;
    if (dev_fc_period > 0 && edge_num >= dev_fc_next) begin
      dev_fc_q.push_back(dev_fc_lane);
      dev_fc_lane = (dev_fc_lane + 1) % LANES;
      dev_fc_skip = below(3);
      dev_fc_next = edge_num + dev_fc_period - 2 + below(5);
    end
  endfunction

  function automatic void drive_rx();
    logic [511:0] data;
    logic [63:0] ctrl;
    int ends;
    if (link_in_reset || !rx_beat_pattern(edge_num + 1)) begin
      pcs_rx_valid = 1'b0;
      for (int k = 0; k < 16; k++) pcs_rx_data[32*k +: 32] = rand32();
      pcs_rx_ctrl = {rand32(), rand32()};
      return;
    end
    if (burst_pending > 0 && wire_q.size() == 0) begin
      rx_granule = 0;
      repeat (10) push_idle();
      for (int k = 0; k < 3; k++) dev_send(rx_good(burst_lanes[k], 26, -1));
      repeat (32) push_idle();
      burst_pending--;
    end
    if (dev_fc_all_beats > 0 && wire_q.size() == 0) begin
      for (int v = 0; v < LANES; v++) dev_push_fc(v);
      dev_fc_all_beats--;
    end
    ends = 0;
    for (int g = 0; g < 16; g++) begin
      bit [35:0] granule;
      rx_packet packet;
      bit first;
      bit last;
      rx_granule = g;
      if (wire_q.size() == 0) dev_refill();
      granule = wire_q.pop_front();
      packet = wire_packet.pop_front();
      first = wire_first.pop_front();
      last = wire_last.pop_front();
      data[32*g +: 32] = granule[31:0];
      ctrl[4*g +: 4] = granule[35:32];
      if (first && packet != null) rx_offsets[g] = 1'b1;
      if (granule[32] && granule[7:0] == SYM_SLP) rx_fc_offsets[g] = 1'b1;
      if (packet != null && last) begin
        packet.end_edge = edge_num + 1;
        if (packet.lane < LANES) begin
          ends++;
          if (packet.stored) lane_last_end[packet.lane] = edge_num + 1;
        end
      end
    end
    if (ends >= 3) beats_three_ends++;
    if (verbose) begin
      string text;
      text = "";
      for (int g = 0; g < 16; g++) text = {text, $sformatf(" %h/%h", ctrl[4*g +: 4], data[32*g +: 32])};
      note($sformatf("receive beat for edge %0d:%0s", edge_num + 1, text));
    end
    pcs_rx_valid = 1'b1;
    pcs_rx_data = data;
    pcs_rx_ctrl = ctrl;
  endfunction

  // ANALYZER PORT MONITOR
  typedef struct {
    logic valid;
    logic word_valid;
    logic [2:0] lane;
    logic [1023:0] data;
    logic [3:0] desc_valid;
    logic [255:0] desc;
  } ana_view_t;

  ana_view_t ana_held;
  logic [7:0] gen_ready_prev;
  ana_view_t ana_prev_cycle;
  logic cap_valid_prev;
  logic [255:0] cap_data_prev;
  int ana_mode = 0;              // 0 ready, 1 low one in twenty, 2 stalled, 3 random
  int ana_half_count = 0;
  octets_t ana_bytes[LANES];
  int ana_base[LANES];
  int ana_pos[LANES];
  int ana_words[LANES];
  int number_offset = -1;
  int desc_bad_icrc = 0;
  int desc_bad_vcrc = 0;
  int desc_cut = 0;
  int desc_seen = 0;
  int desc_last_edge = 0;
  int rx_lost = 0;               // packets that may be lost and got no descriptor
  int lossy_numbers[$];          // packet numbers of such packets that did
  int lane_last_number[LANES];
  int desc_new_word = 0;
  int lone_deadline[LANES];      // latest edge for a flushed packet to arrive
  int flush_latency_max = 0;
  int tx_last_start_edge = 0;      // edge of the last data packet's start

  function automatic ana_view_t ana_now();
    ana_view_t view;
    view.valid = ana_valid;
    view.word_valid = ana_word_valid;
    view.lane = ana_lane;
    view.data = ana_data;
    view.desc_valid = ana_desc_valid;
    view.desc = ana_desc;
    return view;
  endfunction

  function automatic bit ana_same(ana_view_t a, ana_view_t b);
    return a.valid === b.valid && a.word_valid === b.word_valid && a.lane === b.lane && a.data === b.data &&
           a.desc_valid === b.desc_valid && a.desc === b.desc;
  endfunction

  // The content of a transfer: the word when it is valid, and the valid descriptors.
  function automatic bit ana_same_transfer(ana_view_t a, ana_view_t b);
    if (a.valid !== b.valid || a.word_valid !== b.word_valid || a.desc_valid !== b.desc_valid) return 1'b0;
    if (a.word_valid === 1'b1 && (a.lane !== b.lane || a.data !== b.data)) return 1'b0;
    for (int i = 0; i < 4; i++)
      if (a.desc_valid[i] === 1'b1 && a.desc[64*i +: 64] !== b.desc[64*i +: 64]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void analyzer_edge();
    ana_view_t view;
    bit taken;
    view = ana_now();
    taken = ana_held.valid === 1'b1 && ana_ready === 1'b1;
    if (link_in_reset || half_since_release < 1) begin
      ana_held = view;
      return;
    end
    if (taken) ana_transfer(ana_held);
    else if (ana_held.valid === 1'b1 && !ana_same_transfer(view, ana_held))
      fail("analyzer transfer changed while ana_ready was 0");
    if (view.valid !== 1'b0 && view.valid !== 1'b1) fail("ana_valid is unknown");
    if (view.valid === 1'b1 && ($isunknown(view.word_valid) || $isunknown(view.desc_valid)))
      fail("analyzer transfer with unknown word_valid or desc_valid");
    if (view.valid === 1'b1 && view.word_valid === 1'b1 && $isunknown(view.lane)) fail("ana_lane is unknown");
    ana_held = view;
  endfunction

  function automatic void ana_transfer(ana_view_t view);
    if (view.word_valid === 1'b1) begin
      int v;
      v = view.lane;
      for (int k = 0; k < WORD_BYTES; k++) ana_bytes[v].push_back(view.data[8*k +: 8]);
      ana_words[v]++;
      if (verbose) note($sformatf("analyzer word %0d of lane %0d", ana_words[v], v));
    end
    for (int i = 0; i < 4; i++)
      if (view.desc_valid[i] === 1'b1) ana_descriptor(view.desc[64*i +: 64]);
  endfunction

  // Whether the bytes that a descriptor points at begin with those of the packet. A descriptor whose bytes
  // have not all arrived is left to the checks that follow.
  function automatic bit stored_matches(int v, logic [63:0] desc, rx_packet packet);
    int position;
    int length;
    position = ana_pos[v];
    if (desc[3]) position = round_up(position, WORD_BYTES);
    length = desc[14:4];
    if (position + 4 * length > ana_base[v] + ana_words[v] * WORD_BYTES) return 1'b1;
    for (int k = 0; k < min2(4 * length, packet.compare_bytes); k++)
      if (ana_bytes[v][position - ana_base[v] + k] != packet.packet[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void ana_descriptor(logic [63:0] desc);
    int v;
    int position;
    int length;
    int number;
    rx_packet packet;
    if (^desc === 1'bx) begin
      fail("receive descriptor with unknown bits");
      return;
    end
    v = desc[2:0];
    if (rx_expect[v].size() == 0) begin
      fail($sformatf("receive descriptor %h for lane %0d with no packet sent", desc, v));
      return;
    end
    // Packets that may be lost are passed over up to the first that can carry the descriptor's number
    // and whose bytes it holds, if it holds any.
    number = desc[63:40];
    while (rx_expect[v].size() > 1 && rx_expect[v][0].lose_allowed
           && (rx_expect[v][0].number + 1 < number || (desc[14:4] != 0 && !stored_matches(v, desc, rx_expect[v][0])))) begin
      void'(rx_expect[v].pop_front());
      rx_lost++;
    end
    packet = rx_expect[v].pop_front();
    desc_seen++;
    desc_last_edge = edge_num;
    if (verbose) note($sformatf("descriptor %h", desc));
    // Lost packets take no number, so a lane's numbers rise and stay at or below the count of packets sent.
    if (packet.lose_allowed) begin
      if (number <= lane_last_number[v] || number > packet.number + 1)
        fail($sformatf("lane %0d descriptor %h carries packet number %0d after %0d, for packet %0d sent", v, desc,
                       number, lane_last_number[v], packet.number));
      lane_last_number[v] = number;
      lossy_numbers.push_back(number);
    end else if (number_offset < 0) begin
      number_offset = (number - packet.number) & 24'hFFFFFF;
      if (number_offset > 1) fail($sformatf("first packet number %0d for packet %0d since reset", number, packet.number));
      else note($sformatf("receive packet numbers start at %0d", number_offset));
    end
    if (!packet.lose_allowed && number != ((packet.number + number_offset) & 24'hFFFFFF))
      fail($sformatf("lane %0d descriptor carries packet number %0d, expected %0d", v, number,
                     packet.number + number_offset));
    if (desc[15] !== 1'b0 || desc[23:20] !== 4'h0) fail($sformatf("receive descriptor %h with reserved bits set", desc));
    // Cut by a dropped beat
    if (packet.cut_allowed && desc[18]) begin
      packet.cut = 1'b1;
      packet.length_low = 0;
      packet.check_crc = 1'b0;
      packet.check_vcrc_field = 1'b0;
    end
    position = ana_pos[v];
    if (position % WORD_BYTES != 0 && packet.flush != 2 && desc[3] != packet.flush[0])
      fail($sformatf("lane %0d packet %0d new_word is %0d, expected %0d", v, packet.number, desc[3], packet.flush));
    if (desc[3]) position = round_up(position, WORD_BYTES);
    length = desc[14:4];
    if (length < packet.length_low || length > packet.length_high) begin
      fail($sformatf("lane %0d packet %0d stored length %0d granules, expected %0d to %0d", v, packet.number, length,
                     packet.length_low, packet.length_high));
      return;
    end
    if (position + 4 * length > ana_base[v] + ana_words[v] * WORD_BYTES) begin
      fail($sformatf("lane %0d packet %0d descriptor came before the word with its last byte (at %0d, %0d granules, %0d bytes received)", v, packet.number, position, length, ana_base[v] + ana_words[v] * WORD_BYTES));
      return;
    end
    for (int k = 0; k < min2(4 * length, packet.compare_bytes); k++) begin
      byte unsigned got;
      got = ana_bytes[v][position - ana_base[v] + k];
      if (got != packet.packet[k]) begin
        fail($sformatf("lane %0d packet %0d stored byte %0d is %h, expected %h", v, packet.number, k, got,
                       packet.packet[k]));
        return;
      end
    end
    if (desc[18] != packet.cut) fail($sformatf("lane %0d packet %0d cut flag %0d", v, packet.number, desc[18]));
    if (desc[19] != packet.ebp) fail($sformatf("lane %0d packet %0d EBP flag %0d", v, packet.number, desc[19]));
    if (packet.check_crc && (desc[16] != packet.icrc_good || (packet.judge_vcrc && desc[17] != packet.vcrc_good)))
      fail($sformatf("lane %0d packet %0d ICRC good %0d VCRC good %0d, expected %0d %0d", v, packet.number, desc[16],
                     desc[17], packet.icrc_good, packet.vcrc_good));
    if (packet.check_vcrc_field && desc[39:24] != packet.vcrc_field)
      fail($sformatf("lane %0d packet %0d received VCRC %h, expected %h", v, packet.number, desc[39:24],
                     packet.vcrc_field));
    if (!desc[16]) desc_bad_icrc++;
    if (!desc[17]) desc_bad_vcrc++;
    if (desc[18]) desc_cut++;
    if (desc[3]) desc_new_word++;
    position += 4 * length;
    ana_pos[v] = position;
    while (ana_base[v] + WORD_BYTES <= position && ana_bytes[v].size() >= WORD_BYTES) begin
      for (int k = 0; k < WORD_BYTES; k++) void'(ana_bytes[v].pop_front());
      ana_base[v] += WORD_BYTES;
      ana_words[v]--;
    end
    packet.delivered = 1'b1;
    if (packet.counted != 0 && packet.counted == rx_window_id) rx_window_delivered++;
    if (lone_deadline[v] >= 0) begin
      flush_latency_max = max2(flush_latency_max, edge_num - packet.end_edge);
      if (edge_num > lone_deadline[v])
        fail($sformatf("lone packet of lane %0d reached the analyzer %0d cycles after its end", v,
                       edge_num - packet.end_edge));
      lone_deadline[v] = -1;
    end
    if (verbose) note($sformatf("rx lane %0d packet %0d delivered, %0d granules", v, packet.number, length));
  endfunction

  function automatic bit ana_ready_choice();
    ana_half_count++;
    case (ana_mode)
      1: return ana_half_count % 20 != 0;
      2: return 1'b0;
      3: return below(2) == 0;
      default: return 1'b1;
    endcase
  endfunction

  // Half and quarter outputs may change only at the edges of their own clock.
  function automatic void divided_outputs_hold();
    ana_view_t view;
    view = ana_now();
    // A link reset clears these outputs at its assertion, which falls between edges.
    if (checks_on && phase_prev >= 0 && !link_in_reset) begin
      if (!half_edge && (!ana_same(view, ana_prev_cycle) || gen_ready !== gen_ready_prev))
        fail("a half-rate output changed at a link edge that is no clk_half edge");
      if (!quarter_edge && (cap_valid !== cap_valid_prev || cap_data !== cap_data_prev))
        fail("a capture output changed at a link edge that is no clk_quarter edge");
    end
    ana_prev_cycle = view;
    gen_ready_prev = gen_ready;
    cap_valid_prev = cap_valid;
    cap_data_prev = cap_data;
  endfunction

  // GENERATOR DRIVER
  tx_packet gen_plan[LANES][$];
  octets_t gen_partial[LANES];
  logic [1023:0] gen_words[LANES][$];
  int gen_words_sent[LANES];
  tx_packet gen_desc_q[LANES][$];
  int gen_number[LANES];
  int gen_pos[LANES];
  bit gen_flushed[LANES];
  int gen_word_starts[LANES];
  int gen_words_five = 0;
  int gen_stat_transfers = 0;
  int gen_stat_words = 0;
  int gen_stat_descs = 0;
  int gen_mode = 0;              // 0 directed only, 1 keep lanes full
  bit [7:0] gen_lanes = 8'hFF;
  int gen_length_low = 34;
  int gen_length_high = 34;
  int gen_opcode = -1;
  int gen_word_rr = 0;
  int gen_desc_rr = 0;
  bit [7:0] gen_ready_seen = '0;
  bit [7:0] gen_ready_low = '0;
  int gen_pace = 8;
  int gen_new_word_pct = 0;  // endless traffic: packets that start a new word

  function automatic tx_packet tx_new(int lane, int length, int opcode);
    tx_packet packet;
    packet = new();
    packet.lane = lane;
    packet.length = length;
    packet.body = make_body(lane, length, byte'(opcode < 0 ? rand32() : opcode));
    packet.new_word = 1'b0;
    packet.descriptor_mode = below(3);
    return packet;
  endfunction

  function automatic void gen_push_word(int v);
    logic [1023:0] word;
    for (int k = 0; k < WORD_BYTES; k++) word[8*k +: 8] = k < gen_partial[v].size() ? gen_partial[v][k] : 8'(rand32());
    gen_words[v].push_back(word);
    if (gen_word_starts[v] >= 5) gen_words_five++;
    gen_word_starts[v] = 0;
    gen_partial[v].delete();
  endfunction

  function automatic void gen_append(int v, tx_packet packet);
    bit need_new;
    need_new = packet.new_word || gen_flushed[v];
    packet.new_word = 1'b0;
    if (gen_pos[v] % WORD_BYTES != 0 && need_new) begin
      if (!gen_flushed[v]) gen_push_word(v);
      gen_pos[v] = round_up(gen_pos[v], WORD_BYTES);
      packet.new_word = 1'b1;
    end
    gen_flushed[v] = 1'b0;
    packet.number = gen_number[v]++;
    gen_word_starts[v]++;
    foreach (packet.body[i]) begin
      gen_partial[v].push_back(packet.body[i]);
      gen_pos[v]++;
      if (gen_partial[v].size() == WORD_BYTES) gen_push_word(v);
    end
    packet.last_word = (gen_pos[v] - 1) / WORD_BYTES;
    tx_max_beats = max2(tx_max_beats, (packet.length + 2 + 63) / 64);
    gen_desc_q[v].push_back(packet);
    tx_expect[v].push_back(packet);
  endfunction

  function automatic void generator_feed();
    if (link_in_reset) return;
    if (gen_mode == 2 && edge_num % gen_pace == 0) begin
      int lanes[$];
      for (int v = 0; v < LANES; v++) if (gen_lanes[v] && gen_plan[v].size() < 3) lanes.push_back(v);
      if (lanes.size() > 0) begin
        int v;
        v = lanes[below(lanes.size())];
        gen_plan[v].push_back(tx_new(v, gen_length_low + 4 * below((gen_length_high - gen_length_low) / 4 + 1),
                                     gen_opcode));
      end
    end
    for (int v = 0; v < LANES; v++) begin
      bit endless;
      endless = gen_mode == 1 && gen_lanes[v];
      while (gen_words[v].size() < 3 && gen_desc_q[v].size() < 12) begin
        if (gen_plan[v].size() == 0 && endless) begin
          tx_packet fresh;
          fresh = tx_new(v, gen_length_low + 4 * below((gen_length_high - gen_length_low) / 4 + 1), gen_opcode);
          if (gen_new_word_pct > 0) fresh.new_word = below(100) < gen_new_word_pct;
          gen_plan[v].push_back(fresh);
        end
        if (gen_plan[v].size() == 0) break;
        gen_append(v, gen_plan[v].pop_front());
      end
      if (!endless && gen_plan[v].size() == 0 && gen_partial[v].size() > 0 && !gen_flushed[v]) begin
        gen_push_word(v);
        gen_flushed[v] = 1'b1;
      end
    end
  endfunction

  function automatic bit gen_descriptor_ready(tx_packet packet, int sent_before, int sent_after);
    case (packet.descriptor_mode)
      0: return 1'b1;
      1: return packet.last_word < sent_after;
      default: return packet.last_word < sent_before;
    endcase
  endfunction

  function automatic void drive_generator();
    int word_lane;
    int slots;
    logic [63:0] descs;
    logic [3:0] desc_valid;
    word_lane = -1;
    slots = 0;
    desc_valid = '0;
    descs = {rand32(), rand32()};
    gen_data = '0;
    for (int k = 0; k < LANES; k++) begin
      int v;
      v = (gen_word_rr + 1 + k) % LANES;
      if (gen_ready_seen[v] && gen_words[v].size() > 0) begin
        word_lane = v;
        gen_word_rr = v;
        gen_data = gen_words[v].pop_front();
        gen_words_sent[v]++;
        break;
      end
    end
    for (int k = 0; k < LANES && slots < 4; k++) begin
      int v;
      int sent_earlier;
      v = (gen_desc_rr + 1 + k) % LANES;
      if (!gen_ready_seen[v]) continue;
      sent_earlier = gen_words_sent[v] - (v == word_lane ? 1 : 0);
      while (slots < 4 && gen_desc_q[v].size() > 0 &&
             gen_descriptor_ready(gen_desc_q[v][0], sent_earlier, gen_words_sent[v])) begin
        tx_packet packet;
        packet = gen_desc_q[v].pop_front();
        descs[16*slots +: 16] = {1'b0, packet.new_word, 11'((packet.length - 6) / 4), 3'(v)};
        desc_valid[slots] = 1'b1;
        slots++;
      end
      if (slots > 0) gen_desc_rr = v;
    end
    gen_valid = word_lane >= 0 || slots > 0;
    if (verbose && gen_valid)
      note($sformatf("generator transfer: word lane %0d, descriptors %b %h, gen_ready %b", word_lane, desc_valid, descs,
                     gen_ready_seen));
    if (tx_window) begin
      gen_stat_transfers++;
      gen_stat_words += word_lane >= 0;
      gen_stat_descs += slots;
    end
    gen_word_valid = word_lane >= 0;
    gen_lane = word_lane >= 0 ? 3'(word_lane) : 3'(rand32());
    if (word_lane < 0) for (int k = 0; k < 32; k++) gen_data[32*k +: 32] = rand32();
    gen_desc_valid = desc_valid;
    gen_desc = descs;
  endfunction

  function automatic void drive_generator_idle();
    gen_valid = 1'b0;
    gen_word_valid = 1'(rand32());
    gen_lane = 3'(rand32());
    for (int k = 0; k < 32; k++) gen_data[32*k +: 32] = rand32();
    gen_desc_valid = 4'(rand32());
    gen_desc = {rand32(), rand32()};
  endfunction

  // CAPTURE READOUT AND MODEL
  int cap_read_q[$];
  bit cap_pipe_req[$];
  int cap_pipe_addr[$];
  bit cap_dummy = 1'b0;
  bit cap_lenient = 1'b0;
  bit [255:0] cap_result[int];
  int cap_answers = 0;
  seen_packet cap_seen[$];
  int cap_matches = 0;
  int cap_holders[$];        // start edges of packets that hold capture for their next beat
  bit cap_paced = 1'b0;      // both directions at three beats in five
  int cap_isolated = 0;
  bit cap_watch = 1'b0;      // rows 0 to 3 read in turn on every quarter edge
  int cap_watch_next = 0;
  int cap_known = 0;         // CAP_RECORDS as last read
  int cap_watch_addr[$];     // watch reads in flight
  int cap_watch_known[$];
  int cap_log_addr[$];       // watch answers
  int cap_log_known[$];
  bit [255:0] cap_log_data[$];

  function automatic void capture_note(bit transmit, int lane, int at_edge, int granule, octets_t bytes);
    seen_packet seen;
    if (!cap_enable || !(transmit ? cap_tx : cap_rx) || !cap_lanes[lane]) return;
    if (granule >= 14) cap_holders.push_back(at_edge);
    if (((bytes[8] ^ cap_opcode) & cap_opcode_mask) != 0) return;
    cap_matches++;
    seen = new();
    seen.transmit = transmit;
    seen.lane = lane;
    seen.edge_seen = at_edge;
    seen.held = granule >= 14;
    for (int k = 0; k < 56; k++) seen.head.push_back(k < bytes.size() ? bytes[k] : 8'h00);
    cap_seen.push_back(seen);
  endfunction

  function automatic void capture_edge();
    logic expected_req;
    int expected_addr;
    if (link_in_reset) begin
      cap_pipe_req.delete();
      cap_pipe_addr.delete();
      return;
    end
    cap_pipe_req.push_back(cap_req === 1'b1);
    cap_pipe_addr.push_back(cap_addr);
    // Within three quarter edges of a link reset no request can be due.
    if (cap_pipe_req.size() < 4) begin
      if (checks_on && cap_valid === 1'b1) fail("cap_valid within three clk_quarter edges of a link reset");
      return;
    end
    expected_req = cap_pipe_req.pop_front();
    expected_addr = cap_pipe_addr.pop_front();
    if (!checks_on) return;
    if ($isunknown(cap_valid) && quarter_since_release > reset_settle_edges) fail("cap_valid is unknown");
    if (cap_valid === 1'b1 && !expected_req) fail("cap_valid without a request three quarter cycles earlier");
    if (expected_req && cap_valid !== 1'b1) begin
      if (!cap_lenient || quarter_since_release > reset_settle_edges + 3)
        fail("no cap_valid at the third clk_quarter edge after cap_req");
      return;
    end
    if (cap_valid === 1'b1) begin
      cap_lenient = 1'b0;
      cap_result[expected_addr] = cap_data;
      cap_answers++;
      if (cap_watch_addr.size() > 0) begin
        if (cap_watch_addr[0] != expected_addr) fail("capture watch answers out of order");
        cap_log_addr.push_back(cap_watch_addr.pop_front());
        cap_log_known.push_back(cap_watch_known.pop_front());
        cap_log_data.push_back(cap_data);
      end
    end
  endfunction

  function automatic void drive_capture();
    if (cap_watch) begin
      cap_req = 1'b1;
      cap_addr = 9'(cap_watch_next % 8);
      cap_watch_addr.push_back(cap_watch_next % 8);
      cap_watch_known.push_back(cap_known);
      cap_watch_next++;
    end else if (cap_read_q.size() > 0) begin
      cap_req = 1'b1;
      cap_addr = 9'(cap_read_q.pop_front());
    end else if (cap_dummy) begin
      cap_req = 1'b1;
      cap_addr = 9'(rand32());
    end else begin
      cap_req = 1'b0;
      cap_addr = 9'(rand32());
    end
  endfunction

  // LINK CYCLE
  // Every output is judged just after the link edge that set it, and every input is set for the next edge.
  function automatic void link_step();
    txreq_history[edge_num & 63] = pcs_tx_req === 1'b1;
    divider_step();
    reset_state_checks();
    tx_port_step();
    refresh_watch();
    if (phase >= 0 && half_edge) begin
      analyzer_edge();
      gen_ready_seen = $isunknown(gen_ready) ? 8'h00 : gen_ready;
      if (checks_on && !link_in_reset && half_since_release > reset_settle_edges && $isunknown(gen_ready))
        fail("gen_ready is unknown");
      if (!link_in_reset && half_since_release > 16) gen_ready_low |= ~gen_ready_seen;
    end
    if (phase >= 0 && quarter_edge) capture_edge();
    divided_outputs_hold();
    device_timers();
    generator_feed();
    drive_rx();
    pcs_tx_req = !link_in_reset && tx_req_pattern(edge_num + 1);
    if (next_phase == 0 || next_phase == 2) begin
      if (link_in_reset) drive_generator_idle();
      else drive_generator();
      ana_ready = ana_ready_choice();
    end else begin
      drive_generator_idle();
      ana_ready = 1'b0;
    end
    if (next_phase == 0) drive_capture();
    else begin
      cap_req = 1'b0;
      cap_addr = 9'(rand32());
    end
    if (edge_num > watchdog_edges) fail($sformatf("watchdog: the run passed %0d link cycles", watchdog_edges));
  endfunction

  always @(negedge clk_link) begin
    link_step();
    -> tick;
  end

  // MODEL RESET
  function automatic void model_link_reset();
    wire_q.delete();
    wire_packet.delete();
    wire_first.delete();
    wire_last.delete();
    dev_directed.delete();
    dev_fc_q.delete();
    dev_fc_raw.delete();
    for (int v = 0; v < LANES; v++) begin
      dev_fctbs[v] = 0;
      dev_abr[v] = 0;
      dut_fccl[v] = 0;
      dut_fccl_valid[v] = 1'b0;
      dev_fccl_max[v] = 0;
      dut_sent_blocks[v] = 0;
      lane_last_end[v] = -1;
      lane_queued_end[v] = -1;
      rx_expect[v].delete();
      ana_bytes[v].delete();
      ana_base[v] = 0;
      ana_pos[v] = 0;
      ana_words[v] = 0;
      gen_partial[v].delete();
      gen_words[v].delete();
      gen_desc_q[v].delete();
      tx_expect[v].delete();
      gen_number[v] = 0;
      gen_pos[v] = 0;
      gen_flushed[v] = 1'b0;
      gen_words_sent[v] = 0;
      gen_word_starts[v] = 0;
      last_fc_edge[v] = -1;
      lone_deadline[v] = -1;
      dev_starved[v] = 1'b0;
    end
    rx_number = 0;
    tx_state = 0;
    tx_strict = 1'b0;
    ana_held.valid = 1'b0;
    cap_pipe_req.delete();
    cap_pipe_addr.delete();
    cap_read_q.delete();
    cap_watch_addr.delete();
    cap_watch_known.delete();
    injections.delete();
    shadows_reset();
    tx_link_seen = 0;
    tx_data_seen = 0;
    tx_changed_seen = 0;
    tx_dropped_seen = 0;
    dev_fc_good_sent = 0;
    rx_stored_sent = 0;
    rx_dropped_sent = 0;
    desc_bad_icrc = 0;
    desc_bad_vcrc = 0;
    desc_cut = 0;
    desc_seen = 0;
    rx_lost = 0;
    lossy_numbers.delete();
    for (int v = 0; v < LANES; v++) lane_last_number[v] = -1;
    dev_burst_left = 0;
    cap_seen.delete();
    cap_holders.delete();
    cap_matches = 0;
    for (int v = 0; v < LANES; v++) tx_lane_seen[v] = 0;
  endfunction

  // LINK RESET AND SYNC
  task automatic link_reset_assert();
    rst_link_n = 1'b0;
    link_in_reset = 1'b1;
    link_assert_edge = edge_num;
    half_since_assert = 0;
    quarter_since_assert = 0;
    model_link_reset();
  endtask

  task automatic link_reset_release();
    rst_link_n = 1'b1;
    link_in_reset = 1'b0;
    link_release_edge = edge_num + 1;
    half_since_release = 0;
    quarter_since_release = 0;
    gen_ready_pending = 1'b1;
    gen_ready_risen = '0;
    cap_lenient = 1'b1;
    dev_fc_all_beats = 8;
  endtask

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  // Waits for a cycle whose next edge starts the given phase, then pulses div_sync for width edges.
  task automatic sync_pulse(int at_phase, int width);
    do @(tick); while (next_phase != at_phase);
    div_sync = 1'b1;
    repeat (width) @(tick);
    div_sync = 1'b0;
  endtask

  task automatic power_up();
    rst_link_n = 1'b0;
    rst_reg_n = 1'b0;
    cycles(4);
    div_sync = 1'b1;
    cycles(1);
    div_sync = 1'b0;
    cycles(14);
    checks_on = 1'b1;
    link_assert_edge = edge_num - 20;
    half_since_assert = 8;
    quarter_since_assert = 4;
    cycles(8);
    link_reset_release();
    rst_reg_n = 1'b1;
    reg_in_reset = 1'b0;
    repeat (8) @(negedge clk_reg);
    read_config();
  endtask

  // The shortest packet that the port's CRC slots carry at full rate sets the traffic of every run.
  task automatic read_config();
    logic [31:0] value;
    reg_read_ok(A_CONFIG, value);
    crc_slots = value[3:0];
    if (value[31:8] !== 24'h0 || value[7:4] !== 4'd8 || crc_slots < 1 || crc_slots > 3)
      fail($sformatf("CONFIG reads %h", value));
    short_length = crc_slots >= 2 ? 34 : 66;
    note($sformatf("CRC_SLOTS is %0d, shortest full-rate packet %0d bytes", crc_slots, short_length));
  endtask

  // REGISTER PORT HOST
  // The host drives 1 ns after a falling clk_reg edge and samples at falling edges.
  bit reg_guard = 1'b0;
  logic reg_ack_prev = 1'b0;
  int reg_access_cycles = 0;
  int reg_accesses = 0;

  always @(negedge clk_reg) begin
    if (checks_on && !reg_in_reset && !reg_guard) begin
      if (reg_ack === 1'b1 && reg_ack_prev === 1'b0 && reg_req !== 1'b1) fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && reg_ack_prev === 1'b1 && reg_req !== 1'b0) fail("reg_ack fell while reg_req was high");
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is unknown");
    end
    reg_ack_prev = reg_ack;
  end

  task automatic reg_raise(bit write, logic [15:0] addr, logic [31:0] data);
    @(negedge clk_reg);
    #1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic reg_wait_ack(output logic [31:0] rdata, output bit error);
    int waited;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > 300) begin
        fail($sformatf("register port: no acknowledge for address %h", reg_addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    error = reg_error === 1'b1;
    if (reg_error !== 1'b0 && reg_error !== 1'b1) fail("reg_error is unknown with reg_ack");
    if ((reg_write === 1'b1 || error) && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata is %h for a %0s", reg_rdata, error ? "failed access" : "write"));
  endtask

  task automatic reg_lower();
    int waited;
    #1;
    reg_req = 1'b0;
    reg_write = 1'(rand32());
    reg_addr = 16'(rand32());
    reg_wdata = rand32();
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > 300) begin
        fail("register port: reg_ack does not fall");
        break;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int start;
    start = edge_num;
    reg_raise(write, addr, wdata);
    reg_wait_ack(rdata, error);
    @(negedge clk_reg);
    reg_lower();
    reg_access_cycles += edge_num - start;
    reg_accesses++;
  endtask

  task automatic reg_write_ok(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write of %h to register %h returned reg_error", data, addr));
  endtask

  task automatic reg_read_ok(logic [15:0] addr, output logic [31:0] data);
    bit error;
    reg_access(1'b0, addr, 32'h0, data, error);
    if (error) fail($sformatf("read of register %h returned reg_error", addr));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read_ok(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  task automatic reg_expect_error(bit write, logic [15:0] addr, logic [31:0] wdata = 32'h0);
    logic [31:0] rdata;
    bit error;
    reg_access(write, addr, wdata, rdata, error);
    if (!error) fail($sformatf("%0s of register %h returned no reg_error", write ? "write" : "read", addr));
  endtask

  // REGISTER HELPERS
  task automatic set_refresh(int value);
    refresh_previous = max2(cfg_refresh, value);
    refresh_change_edge = edge_num + 100000;
    reg_write_ok(A_FC_REFRESH, value);
    cfg_refresh = value;
    refresh_change_edge = edge_num;
  endtask

  // A refresh period change is judged against the longer period until one full old period has passed.
  function automatic int refresh_limit();
    if (edge_num < refresh_change_edge + refresh_previous + 64) return max2(refresh_previous, cfg_refresh);
    return cfg_refresh;
  endfunction

  task automatic set_region(logic [15:0] base, int lane, int first, int rows);
    int old_rows;
    logic [31:0] value;
    value = {15'h0, 9'(rows), 8'(first)};
    if (base == A_RX_REGION || base == A_RX_DESC_REGION) begin
      old_rows = base == A_RX_REGION ? cfg_rx_rows[lane] : cfg_rx_entries[lane];
      if (base == A_RX_REGION) cfg_rx_rows[lane] = max2(rows, old_rows);
      else cfg_rx_entries[lane] = max2(rows, old_rows);
      update_credit_limit(lane);
    end
    reg_write_ok(base + 16'(4 * lane), value);
    if (base == A_RX_REGION) cfg_rx_rows[lane] = rows;
    if (base == A_RX_DESC_REGION) cfg_rx_entries[lane] = rows;
    update_credit_limit(lane);
  endtask

  task automatic set_capture(bit enable, bit rx, bit tx, bit [7:0] lanes, bit [7:0] opcode, bit [7:0] opcode_mask);
    reg_write_ok(A_CAP_CONTROL, {opcode_mask, opcode, lanes, 5'h0, tx, rx, enable});
    cap_enable = enable;
    cap_rx = rx;
    cap_tx = tx;
    cap_lanes = lanes;
    cap_opcode = opcode;
    cap_opcode_mask = opcode_mask;
    cap_seen.delete();
    cap_holders.delete();
    cap_matches = 0;
  endtask

  task automatic write_entry(int engine, bit [255:0] entry);
    for (int w = 0; w < 8; w++) reg_write_ok(A_SCRIPT_DATA + 16'(32 * engine), entry[32*w +: 32]);
  endtask

  task automatic add_injection(int lane, int number, int offset, int action, bit [31:0] mask);
    injection_t injection;
    injection.lane = lane;
    injection.number = number;
    injection.offset = offset;
    injection.action = action;
    injection.mask = mask;
    injections.push_back(injection);
  endtask

  // Reads TIMESTAMP_LOW and returns the offset between the bench's edge count and the design's timestamp.
  task automatic timestamp_offset(output int low_offset, output int high_offset);
    logic [31:0] stamp;
    int start_edge;
    start_edge = edge_num;
    reg_read_ok(A_TIMESTAMP_LOW, stamp);
    low_offset = start_edge - int'(stamp);
    high_offset = edge_num - int'(stamp);
    reg_expect(A_TIMESTAMP_HIGH, 32'h0);
  endtask

  // TRAFFIC HELPERS
  task automatic traffic(bit [7:0] rx_lanes, bit [7:0] tx_lanes, int length_low, int length_high);
    dev_lanes = rx_lanes;
    dev_length_low = length_low;
    dev_length_high = length_high;
    dev_mode = rx_lanes != 0 ? 1 : 0;
    gen_lanes = tx_lanes;
    gen_length_low = length_low;
    gen_length_high = length_high;
    gen_mode = tx_lanes != 0 ? 1 : 0;
  endtask

  function automatic bit all_idle(output string pending);
    pending = "";
    if (wire_q.size() > 0 || dev_directed.size() > 0) pending = "receive frames waiting";
    for (int v = 0; v < LANES; v++) begin
      if (rx_expect[v].size() > 0)
        pending = $sformatf("lane %0d: %0d received packets not at the analyzer (first %0d)", v, rx_expect[v].size(),
                            rx_expect[v][0].number);
      else if (ana_base[v] + ana_words[v] * WORD_BYTES != round_up(ana_pos[v], WORD_BYTES))
        pending = $sformatf("lane %0d: %0d analyzer bytes for %0d stored", v, ana_base[v] + ana_words[v] * WORD_BYTES,
                            ana_pos[v]);
      while (tx_expect[v].size() > 0 && tx_predicted_drop(tx_expect[v][0])) begin
        void'(tx_expect[v].pop_front());
        tx_dropped_seen++;
      end
      if (gen_plan[v].size() > 0 || gen_words[v].size() > 0 || gen_desc_q[v].size() > 0)
        pending = $sformatf("lane %0d: generator transfers waiting (gen_ready %b)", v, gen_ready);
      else if (tx_expect[v].size() > 0)
        pending = $sformatf("lane %0d: %0d generator packets not transmitted (first %0d, credit %0d)", v,
                            tx_expect[v].size(), tx_expect[v][0].number, dev_fccl_max[v] - dut_sent_blocks[v]);
    end
    if (tx_state != 0) pending = "transmit packet unfinished";
    return pending == "";
  endfunction

  task automatic drain(int limit = 3000);
    int start;
    string pending;
    dev_mode = 0;
    gen_mode = 0;
    start = edge_num;
    forever begin
      @(tick);
      if (all_idle(pending)) break;
      if (edge_num - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0s", limit, pending));
        break;
      end
    end
  endtask

  task automatic wait_window(int warm, int length);
    cycles(warm);
    tx_window = 1'b1;
    rx_window = 1'b1;
    tx_granules_total = 0;
    tx_granules_busy = 0;
    tx_window_packets = 0;
    rx_window_offered = 0;
    rx_window_blocked = 0;
    rx_window_delivered = 0;
    rx_window_stored = 0;
    rx_window_id++;
    gen_stat_transfers = 0;
    gen_stat_words = 0;
    gen_stat_descs = 0;
    cycles(length);
    tx_window = 1'b0;
    rx_window = 1'b0;
    settle(1500);
  endtask

  // Waits, with traffic going on, until every packet offered in the window has reached the analyzer.
  task automatic settle(int limit);
    int start;
    start = edge_num;
    while (rx_window_delivered < rx_window_stored && edge_num - start < limit) @(tick);
  endtask

  function automatic real rx_rate();
    real offered;
    offered = rx_window_offered + rx_window_blocked / ((short_length + 2) / 4.0);
    return offered > 0 ? 100.0 * rx_window_delivered / offered : 0.0;
  endfunction

  function automatic real tx_rate();
    return tx_granules_total > 0 ? 100.0 * tx_granules_busy / tx_granules_total : 0.0;
  endfunction

  task automatic expect_rates(string label, bit check_rx, bit check_tx);
    real rx;
    real tx;
    rx = rx_rate();
    tx = tx_rate();
    note($sformatf("%0s: rx_rate %0.2f%% of %0d packets, tx_rate %0.2f%% of %0d granules", label, rx,
                   rx_window_offered, tx, tx_granules_total));
    note($sformatf("%0s: generator sent %0d words and %0d descriptors in %0d half cycles, gen_ready low %b", label,
                   gen_stat_words, gen_stat_descs, gen_stat_transfers, gen_ready_low));
    if (check_rx && rx < 100.0) fail($sformatf("%0s: receive rate %0.2f%%, not 100", label, rx));
    if (check_tx && tx < 100.0) fail($sformatf("%0s: transmit rate %0.2f%%, not 100", label, tx));
  endtask

  // Waits until the receive side is quiet, so that a statistics read is exact.
  task automatic quiet_link_packets(output int saved_period);
    saved_period = dev_fc_period;
    dev_fc_period = 0;
    cycles(40);
  endtask

  // DIRECTED RECEIVE PACKETS
  function automatic void set_blocks(rx_packet packet);
    packet.blocks = blocks_of(max2(header_length(packet.packet), packet.sent.size() + 2));
  endfunction

  function automatic rx_packet rx_variant(int lane, int length, string kind);
    rx_packet packet;
    octets_t body;
    packet = rx_good(lane, length, -1);
    body = packet.packet[0:length - 7];
    case (kind)
      "bad_icrc": begin
        packet.packet = seal(body, 32'h0001_0000, 16'h0);
        packet.icrc_good = 1'b0;
      end
      "bad_vcrc": begin
        packet.packet = seal(body, 32'h0, 16'h8001);
        packet.vcrc_good = 1'b0;
      end
      "bad_both": begin
        packet.packet[length / 2] ^= 8'h20;
        packet.icrc_good = 1'b0;
        packet.vcrc_good = 1'b0;
      end
      "ebp": begin
        packet.end_symbol = SYM_EBP;
        packet.ebp = 1'b1;
        packet.check_crc = 1'b0;
      end
      "long": begin
        // Eight bytes more than the header says: cut at the header length.
        packet.sent = packet.packet;
        for (int k = 0; k < 8; k++) packet.sent.push_back(byte'(rand32()));
        packet.cut = 1'b1;
        packet.check_crc = 1'b0;
        packet.check_vcrc_field = 1'b0;
      end
      "truncated": begin
        // The next start symbol comes 4m - 1 bytes after this one.
        int bytes;
        bytes = 4 * ((length - 2) / 8) + 3;
        packet.sent = packet.packet[0:bytes - 1];
        packet.end_symbol = 0;
        packet.length_low = (bytes - 3) / 4;
        packet.length_high = (bytes + 1) / 4;
        packet.compare_bytes = bytes;
        packet.cut = 1'b1;
        packet.check_crc = 1'b0;
        packet.check_vcrc_field = 1'b0;
      end
      default: ;
    endcase
    packet.sent = kind == "long" || kind == "truncated" ? packet.sent : packet.packet;
    if (kind != "long" && kind != "truncated") packet.vcrc_field = {packet.packet[length - 1], packet.packet[length - 2]};
    set_blocks(packet);
    return packet;
  endfunction

  task automatic wait_directed(int limit = 2000);
    int start;
    start = edge_num;
    while (dev_directed.size() > 0 || wire_q.size() > 0 || dev_fc_raw.size() > 0) begin
      @(tick);
      if (edge_num - start > limit) begin
        fail("directed receive frames not sent");
        break;
      end
    end
  endtask

  // A packet longer than the limit is cut at the end of granule (limit + 2) / 4 - 1 of its frame.
  function automatic rx_packet rx_over_limit(int lane, int length, int limit);
    rx_packet packet;
    int last;
    last = (limit + 2) / 4 - 1;
    packet = rx_good(lane, length, -1);
    packet.cut = 1'b1;
    packet.length_low = last;
    packet.length_high = last + 1;
    packet.compare_bytes = 4 * last + 3;
    packet.check_crc = 1'b0;
    packet.check_vcrc_field = 1'b0;
    return packet;
  endfunction

  // Sends a frame from the given granule of a fresh beat, with a flow control packet of its lane
  // right behind it if asked, then idles to the end of the beat and one beat more.
  task automatic send_at(rx_packet packet, int granule, bit link_after);
    int ending;
    wait_directed();
    rx_granule = 0;
    repeat (granule) push_idle();
    dev_send(packet);
    if (link_after) dev_push_fc(packet.lane);
    ending = wire_q.size();
    repeat ((16 - ending % 16) % 16 + 16) push_idle();
  endtask

  task automatic push_tx(int lane, int length, bit new_word = 1'b0);
    tx_packet packet;
    packet = tx_new(lane, length, -1);
    packet.new_word = new_word;
    gen_plan[lane].push_back(packet);
  endtask

  task automatic check_counter(logic [15:0] addr, int low, int high, string name);
    logic [31:0] value;
    reg_read_ok(addr, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%0s reads %0d, expected %0d to %0d", name, value, low, high));
  endtask

  // WORKLOAD
  task automatic test_workload();
    watchdog_edges = 8000;
    set_refresh(64);
    traffic(8'hFF, 8'hFF, short_length, short_length);
    wait_window(600, 4000);
    drain(2000);
    $display("FIGURE rx_rate_pct %0.2f", rx_rate());
    $display("FIGURE tx_rate_pct %0.2f", tx_rate());
    expect_rates("workload", 1'b1, 1'b1);
    note($sformatf("workload: %0d packets offered, %0d delivered, %0d granules blocked by credit",
                   rx_window_offered, rx_window_delivered, rx_window_blocked));
    note($sformatf("workload: %0d packets transmitted, %0d of %0d granules busy, %0d receive beats with three ends",
                   tx_window_packets, tx_granules_busy, tx_granules_total, beats_three_ends));
    note($sformatf("workload: generator sent %0d words and %0d descriptors in %0d half cycles", gen_stat_words,
                   gen_stat_descs, gen_stat_transfers));
    note($sformatf("workload: granule offsets of packet starts: receive %h, flow control %h, transmit %h", rx_offsets,
                   rx_fc_offsets, tx_offsets));
    if (rx_offsets != 16'hFFFF || rx_fc_offsets != 16'hFFFF)
      fail("the receive stimulus did not start packets at every granule offset");
  endtask

  // SINGLE-LANE AND TWO-LANE RATES, THREE-IN-FIVE REQUESTS
  task automatic lane_regions(int lane, int first, int rows);
    set_region(A_RX_REGION, lane, first, rows);
    set_region(A_TX_REGION, lane, first, rows);
    set_region(A_RX_DESC_REGION, lane, first, rows);
    set_region(A_TX_DESC_REGION, lane, first, rows);
  endtask

  task automatic relink(int at_phase);
    do @(tick); while (next_phase != at_phase);
    link_reset_assert();
    cycles(24);
    link_reset_release();
    repeat (10) @(negedge clk_reg);
  endtask

  task automatic test_lanes();
    watchdog_edges = 11000;
    lane_regions(0, 0, 256);
    set_refresh(64);
    traffic(8'h01, 8'h01, short_length, short_length);
    wait_window(400, 900);
    expect_rates("single lane", 1'b1, 1'b1);
    drain(1500);

    // 34-byte packets on one lane: generator words with five packet starts
    gen_words_five = 0;
    for (int k = 0; k < 40; k++) push_tx(0, 34);
    drain(1000);
    note($sformatf("%0d generator words held five packet starts", gen_words_five));
    if (gen_words_five == 0) fail("no generator word held five packet starts");

    relink(1);
    lane_regions(3, 0, 128);
    lane_regions(4, 128, 128);
    set_refresh(64);
    traffic(8'h18, 8'h18, short_length, short_length);
    wait_window(400, 900);
    expect_rates("two lanes", 1'b1, 1'b1);
    drain(1500);

    relink(3);
    set_refresh(64);
    tx_mode = 1;
    rx_valid_mode = 1;
    traffic(8'hFF, 8'hFF, short_length, max2(short_length, 194));
    dev_mode = 2;
    wait_window(300, 700);
    expect_rates("three in five, mixed lengths", 1'b1, 1'b1);
    drain(2000);
    tx_mode = 0;
    rx_valid_mode = 0;
  endtask

  // ANALYZER GAPS AND PERIODIC SYNC
  task automatic test_stress();
    watchdog_edges = 6000;
    set_refresh(64);
    ana_mode = 1;
    traffic(8'hFF, 8'hFF, short_length, short_length);
    dev_mode = 2;
    fork
      begin
        for (int k = 0; k < 14; k++) begin
          cycles(220);
          sync_pulse(k % 4, 1);
        end
      end
      begin
        wait_window(500, 1400);
        expect_rates("lanes rotating, analyzer gaps, syncs", 1'b1, 1'b1);
        dev_mode = 1;
        wait_window(100, 1400);
        expect_rates("lanes at random, analyzer gaps, syncs", 1'b1, 1'b1);
      end
    join
    drain(2000);
  endtask

  // HELD DIVIDER SYNCS UNDER TRAFFIC
  // 300 rounds of mixed traffic both ways with requests in every cycle and receive beats three in five, the
  // analyzer ready at random and capture reads on quarter edges, each round ended by a sync held for two
  // to twelve edges, by two single ones a few edges apart, or by a single one beside a register write.
  task automatic test_sync_held();
    watchdog_edges = edge_num + 60000;
    set_refresh(64);
    cap_dummy = 1'b1;
    ana_mode = 3;
    rx_valid_mode = 1;
    device_credit(1000);
    traffic(8'hFF, 8'hFF, short_length, 402);
    gen_length_low = 26;
    gen_length_high = 426;
    gen_new_word_pct = 20;
    for (int round = 0; round < 300; round++) begin
      cycles(20 + below(100));
      case (below(5))
        0, 1, 2: sync_pulse(below(4), 2 + below(11));
        3: begin
          sync_pulse(below(4), 1);
          cycles(1 + below(5));
          sync_pulse(below(4), 1);
        end
        default: begin
          fork
            reg_write_ok(A_RX_FLUSH, 64);
            sync_pulse(below(4), 1);
          join
        end
      endcase
    end
    drain(3000);
    gen_new_word_pct = 0;
    cap_dummy = 1'b0;
    ana_mode = 0;
    rx_valid_mode = 0;
  endtask

  // DIVIDER SYNC AND CREDIT SCHEDULE
  task automatic test_sync();
    int low;
    int high;
    int per_access;
    longint stamp[3];
    int lanes[3];
    int credits[3];
    int expected_fccl[3];
    int seen_edge[3];
    int distance;
    logic [31:0] status;
    watchdog_edges = 11000;
    set_refresh(64);
    cap_dummy = 1'b1;
    traffic(8'hF2, 8'h00, short_length, max2(short_length, 66));
    gen_lanes = 8'hF0;
    gen_mode = 2;
    gen_pace = 12;
    cycles(300);
    for (int p = 0; p < 4; p++) begin
      sync_pulse(p, 1);
      cycles(120);
    end
    sync_pulse(2, 2);
    cycles(120);
    cap_dummy = 1'b0;

    // Steps: starve lane 1, then raise lanes 1 and 2 so that each sends a flow control packet at once.
    timestamp_offset(low, high);
    per_access = reg_access_cycles / reg_accesses;
    lanes = '{1, 1, 2};
    credits = '{0, 100, 150};
    stamp[0] = edge_num - low + 37 * per_access + 300;
    for (int i = 1; i < 3; i++) stamp[i] = stamp[i - 1] + 450;
    reg_write_ok(A_SCRIPT_ADDR + 32, 0);
    for (int i = 0; i < 3; i++) write_entry(1, credit_entry(stamp[i], lanes[i], credits[i], 1'b1));
    write_entry(1, end_entry(0));
    reg_expect(A_SCRIPT_ADDR + 32, 32'h0000_0004);
    if (edge_num - low > stamp[0] - 100) fail("the credit schedule was written too late for its first step");
    fc_logging = 1'b1;
    fc_log_edge.delete();
    fc_log_lane.delete();
    fc_log_fccl.delete();
    reg_write_ok(A_SCRIPT_CONTROL + 32, 1);
    sync_pulse(3, 1);
    for (int i = 0; i < 3; i++) begin
      while (edge_num < stamp[i] + low - 200) @(tick);
      gen_mode = 0;
      expected_fccl[i] = (dev_fctbs[lanes[i]] + credits[i]) & 12'hFFF;
      credit_override[lanes[i]] = credits[i];
      while (edge_num < stamp[i] + high + 100) @(tick);
      gen_mode = 2;
      sync_pulse(i, 1);
    end
    cycles(200);

    // The at-once packet of each rising step must lie the same number of cycles after its timestamp.
    for (int i = 1; i < 3; i++) begin
      seen_edge[i] = -1;
      foreach (fc_log_edge[k])
        if (fc_log_lane[k] == lanes[i] && fc_log_edge[k] >= stamp[i] + low - 20 && fc_log_fccl[k] == expected_fccl[i]) begin
          seen_edge[i] = fc_log_edge[k];
          break;
        end
      if (seen_edge[i] < 0) fail($sformatf("no flow control packet of lane %0d with FCCL %0d after step %0d", lanes[i],
                                           expected_fccl[i], i));
    end
    distance = seen_edge[1] - stamp[1];
    note($sformatf("credit steps: flow control packets %0d and %0d cycles after their timestamps (offset %0d..%0d)",
                   distance, seen_edge[2] - stamp[2], low, high));
    if (seen_edge[2] - stamp[2] != distance) fail("credit steps took effect at different distances from their timestamps");

    // The starving step: every later packet of lane 1 before the next step advertises nothing.
    foreach (fc_log_edge[k])
      if (fc_log_lane[k] == 1 && fc_log_edge[k] > stamp[0] + distance + 2 && fc_log_edge[k] < seen_edge[1]) begin
        int advertised;
        advertised = (fc_log_fccl[k] - dev_fctbs[1]) & 12'hFFF;
        if (advertised != 0 && advertised < 2048)
          fail($sformatf("lane 1 advertises %0d blocks after its credit step to 0", advertised));
      end
    if (!dev_starved[1]) fail("the device never ran out of credit on lane 1");
    reg_read_ok(A_SCRIPT_STATUS + 32, status);
    if (status[0] !== 1'b0 || status[31:16] !== 16'h0)
      fail($sformatf("SCRIPT_STATUS[1] %h after the schedule reached its end entry", status));
    reg_write_ok(A_SCRIPT_CONTROL + 32, 0);
    for (int v = 0; v < LANES; v++) credit_override[v] = -1;
    fc_logging = 1'b0;
    drain(2500);
  endtask

  // LINK RESET ALONE
  task automatic first_access_after_reset();
    logic [31:0] rdata;
    bit error;
    refresh_previous = max2(cfg_refresh, 64);
    refresh_change_edge = edge_num + 100000;
    reg_access(1'b1, A_FC_REFRESH, 64, rdata, error);
    if (error) begin
      reg_expect(A_FC_REFRESH, 32'h400);
      reg_write_ok(A_FC_REFRESH, 64);
    end
    cfg_refresh = 64;
    refresh_change_edge = edge_num;
    reg_expect(A_FC_REFRESH, 64);
  endtask

  task automatic test_reset_link();
    logic [31:0] rdata;
    bit error;
    watchdog_edges = edge_num + 7000;
    set_refresh(64);
    traffic(8'hFF, 8'hFF, short_length, max2(short_length, 98));
    for (int p = 0; p < 4; p++) begin
      cycles(250);
      reg_write_ok(A_SCRIPT_ADDR, 0);
      if (p == 3) dev_fc_period = 0;
      case (p)
        0: begin
          reg_raise(1'b1, A_SCRIPT_DATA, 32'h1234_0000);
          cycles(24);
          do @(tick); while (next_phase != p);
          link_reset_assert();
          reg_wait_ack(rdata, error);
          if (!error) fail("a request in flight across a link reset returned no reg_error");
          @(negedge clk_reg);
          reg_lower();
        end
        1: begin
          reg_raise(1'b1, A_SCRIPT_DATA, 32'h1234_0001);
          reg_wait_ack(rdata, error);
          if (error) fail("write of SCRIPT_DATA returned reg_error");
          do @(tick); while (next_phase != p);
          link_reset_assert();
          @(negedge clk_reg);
          reg_lower();
        end
        2: begin
          reg_raise(1'b1, A_SCRIPT_DATA, 32'h1234_0002);
          reg_wait_ack(rdata, error);
          @(negedge clk_reg);
          #1 reg_req = 1'b0;
          do @(tick); while (next_phase != p);
          link_reset_assert();
          reg_lower();
        end
        default: begin
          reg_write_ok(A_SCRIPT_DATA, 32'h1234_0003);
          do @(tick); while (next_phase != p);
          link_reset_assert();
        end
      endcase
      while (edge_num - link_assert_edge < 16) @(tick);
      do @(tick); while (next_phase != (p + 2) % 4);
      cap_dummy = 1'b1;
      link_reset_release();
      first_access_after_reset();
      cap_dummy = 1'b0;
      reg_expect(A_SCRIPT_ADDR, 32'h0);
      if (p == 3) begin
        cycles(40);
        check_counter(A_RX_LINK_PACKETS, 8 * (8 - reset_settle_edges), 64, "RX_LINK_PACKETS after the first beats");
        dev_fc_period = 15;
      end
    end
    cycles(300);
    drain(2500);
  endtask

  // REGISTER PORT RESET ALONE
  function automatic int script_index(logic [31:0] value);
    return 8 * value[7:0] + value[10:8];
  endfunction

  task automatic reg_reset_pulse();
    @(negedge clk_reg);
    #2;
    rst_reg_n = 1'b0;
    reg_in_reset = 1'b1;
    repeat (3) @(negedge clk_reg);
    #2;
    rst_reg_n = 1'b1;
  endtask

  task automatic test_reset_reg();
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    int landed;
    int index;
    watchdog_edges = edge_num + 6000;
    set_refresh(64);
    traffic(8'hFF, 8'hFF, short_length, max2(short_length, 66));
    reg_write_ok(A_SCRIPT_ADDR, 0);
    landed = 0;
    for (int p = 0; p < 5; p++) begin
      int low;
      int high;
      cycles(60);
      low = landed;
      high = landed;
      case (p)
        0: begin
          reg_raise(1'b1, A_SCRIPT_DATA, 32'hA0);
          repeat (2) @(negedge clk_reg);
          reg_reset_pulse();
          reg_wait_ack(rdata, error);
          if (!error) fail("a request held across rst_reg_n returned no reg_error");
          @(negedge clk_reg);
          reg_lower();
          high = landed + 1;
        end
        1: begin
          reg_raise(1'b1, A_SCRIPT_DATA, 32'hA1);
          reg_wait_ack(rdata, error);
          if (error) fail("write of SCRIPT_DATA returned reg_error");
          reg_guard = 1'b1;
          fork
            reg_reset_pulse();
            begin
              @(negedge clk_reg);
              #1 reg_req = 1'b0;
            end
          join
          repeat (4) @(negedge clk_reg);
          reg_guard = 1'b0;
          low = landed + 1;
          high = landed + 1;
        end
        2: begin
          reg_raise(1'b1, A_SCRIPT_DATA, 32'hA2);
          reg_wait_ack(rdata, error);
          @(negedge clk_reg);
          #1 reg_req = 1'b0;
          reg_guard = 1'b1;
          reg_reset_pulse();
          repeat (4) @(negedge clk_reg);
          reg_guard = 1'b0;
          low = landed + 1;
          high = landed + 1;
        end
        3: begin
          reg_write_ok(A_SCRIPT_DATA, 32'hA3);
          reg_reset_pulse();
          low = landed + 1;
          high = landed + 1;
        end
        default: begin
          // A request raised during the reset is found high at its release.
          @(negedge clk_reg);
          #2;
          rst_reg_n = 1'b0;
          reg_in_reset = 1'b1;
          reg_raise(1'b1, A_SCRIPT_DATA, 32'hA4);
          repeat (2) @(negedge clk_reg);
          #2;
          rst_reg_n = 1'b1;
          reg_wait_ack(rdata, error);
          if (!error) fail("a request found high at the release of rst_reg_n returned no reg_error");
          @(negedge clk_reg);
          reg_lower();
        end
      endcase
      reg_in_reset = 1'b0;
      if (reg_req !== 1'b0 || reg_ack === 1'b1) begin
        #1 reg_req = 1'b0;
        do @(negedge clk_reg); while (reg_ack === 1'b1);
      end
      // First access after the release: a write that either takes effect or returns reg_error.
      reg_access(1'b1, A_SCRIPT_DATA, 32'hB0 + p, rdata, error);
      reg_read_ok(A_SCRIPT_ADDR, value);
      index = script_index(value);
      if (!error) begin
        low++;
        high++;
      end
      if (index < low || index > high)
        fail($sformatf("after rst_reg_n case %0d SCRIPT_ADDR holds %0d writes, expected %0d to %0d", p, index, low,
                       high));
      landed = index;
    end
    cycles(100);
    drain(2500);
  endtask

  // OUTPUTS FROM THE ASSERTION OF EACH RESET
  bit link_watch = 1'b0;          // from just after the fall of rst_link_n to the first link edge after its rise
  bit reg_watch = 1'b0;           // the same for rst_reg_n and clk_reg
  realtime link_fall_time = 0.0;
  realtime reg_fall_time = 0.0;
  int link_cases = 0;
  int link_high[4];               // cases with pcs_tx_valid, gen_ready, ana_valid and cap_valid at 1
  int reg_cases = 0;

  function automatic string after_fall(realtime fall, string reset);
    return $sformatf("%0.3f ns after the assertion of %0s", $realtime - fall, reset);
  endfunction

  function automatic void link_outputs_low(string when);
    if (pcs_tx_valid !== 1'b0) fail($sformatf("pcs_tx_valid is %b %0s", pcs_tx_valid, when));
    if (gen_ready !== 8'h00) fail($sformatf("gen_ready is %b %0s", gen_ready, when));
    if (ana_valid !== 1'b0) fail($sformatf("ana_valid is %b %0s", ana_valid, when));
    if (cap_valid !== 1'b0) fail($sformatf("cap_valid is %b %0s", cap_valid, when));
  endfunction

  function automatic void reg_ack_low(string when);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b %0s", reg_ack, when));
  endfunction

  always @(pcs_tx_valid or gen_ready or ana_valid or cap_valid)
    if (link_watch) link_outputs_low(after_fall(link_fall_time, "rst_link_n"));

  always @(reg_ack)
    if (reg_watch) reg_ack_low(after_fall(reg_fall_time, "rst_reg_n"));

  function automatic bit link_outputs_high();
    return pcs_tx_valid === 1'b1 && !$isunknown(gen_ready) && gen_ready !== 8'h00 && ana_valid === 1'b1 &&
           cap_valid === 1'b1;
  endfunction

  // The assertion comes the given time after a falling link edge whose next rising edge starts the phase.
  task automatic link_reset_between_edges(int at_phase, realtime offset);
    int waited;
    waited = 0;
    do begin
      @(tick);
      waited++;
    end while ((next_phase != at_phase || !link_outputs_high()) && waited < 1500);
    if (waited >= 1500) fail($sformatf("the link outputs were not all 1 at phase %0d within 1500 cycles", at_phase));
    #(offset);

    link_cases++;
    link_high[0] += pcs_tx_valid === 1'b1;
    link_high[1] += gen_ready !== 8'h00 && !$isunknown(gen_ready);
    link_high[2] += ana_valid === 1'b1;
    link_high[3] += cap_valid === 1'b1;
    link_reset_assert();
    link_fall_time = $realtime;
    #0.02;
    link_outputs_low(after_fall(link_fall_time, "rst_link_n"));
    link_watch = 1'b1;

    cycles(12);
    link_reset_release();
    @(posedge clk_link);
    link_watch = 1'b0;
  endtask

  // The assertion comes the given time after a falling clk_reg edge at which reg_ack answers a held read.
  // With host_resets the host drops reg_req at the assertion and raises no request for four cycles.
  task automatic reg_reset_between_edges(realtime offset, realtime width, bit host_resets);
    logic [31:0] rdata;
    bit error;
    reg_raise(1'b0, A_CONFIG, 32'h0);
    reg_wait_ack(rdata, error);
    reg_guard = 1'b1;
    #(offset);

    reg_cases++;
    if (reg_ack !== 1'b1) fail("reg_ack is not 1 before the assertion of rst_reg_n");
    rst_reg_n = 1'b0;
    reg_in_reset = 1'b1;
    reg_fall_time = $realtime;
    if (host_resets) reg_req = 1'b0;
    #0.1;
    reg_ack_low(after_fall(reg_fall_time, "rst_reg_n"));
    reg_watch = 1'b1;
    #(width - 0.1);
    rst_reg_n = 1'b1;
    #0.1;
    reg_ack_low($sformatf("0.100 ns after the release of rst_reg_n, %0s", after_fall(reg_fall_time, "rst_reg_n")));
    if (host_resets) repeat (4) @(negedge clk_reg);
    else @(posedge clk_reg);
    reg_watch = 1'b0;

    // A request held across the release is answered with reg_error.
    if (!host_resets) begin
      reg_wait_ack(rdata, error);
      if (!error) fail("a request held across rst_reg_n returned no reg_error");
      @(negedge clk_reg);
      reg_lower();
    end
    reg_in_reset = 1'b0;
    reg_guard = 1'b0;
    reg_expect(A_ID, BLOCK_ID);
  endtask

  task automatic test_reset_outputs();
    realtime link_offsets[4] = '{0.05, 0.2, 0.45, 0.6};
    string link_names[4] = '{"pcs_tx_valid", "gen_ready", "ana_valid", "cap_valid"};
    watchdog_edges = edge_num + 20000;
    traffic(8'hFF, 8'hFF, short_length, short_length);
    cap_dummy = 1'b1;
    ana_mode = 2;
    for (int p = 0; p < 4; p++)
      foreach (link_offsets[k]) link_reset_between_edges(p, link_offsets[k]);
    ana_mode = 0;
    cap_dummy = 1'b0;
    note($sformatf("%0d link resets with pcs_tx_valid at 1 in %0d, gen_ready in %0d, ana_valid in %0d, cap_valid in %0d",
                   link_cases, link_high[0], link_high[1], link_high[2], link_high[3]));
    foreach (link_high[i])
      if (link_high[i] < link_cases / 2)
        fail($sformatf("%0s was 1 at only %0d of %0d link resets", link_names[i], link_high[i], link_cases));

    // Pulses within one clk_reg period, one across an edge, and longer ones
    reg_reset_between_edges(1.0, 3.0, 1'b0);
    reg_reset_between_edges(5.5, 8.0, 1'b0);
    reg_reset_between_edges(4.0, 2.0, 1'b0);
    reg_reset_between_edges(3.0, 1.5, 1'b1);
    reg_reset_between_edges(7.0, 6.0, 1'b1);
    reg_reset_between_edges(2.0, 25.0, 1'b0);
    reg_reset_between_edges(9.0, 22.0, 1'b1);
    note($sformatf("%0d register port resets with reg_ack at 1", reg_cases));
    drain(2500);
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    int saved;
    int low;
    int high;
    watchdog_edges = 18000;

    // Reset values
    reg_expect(A_ID, BLOCK_ID);
    reg_expect(A_CONFIG, {24'h0, 4'd8, 4'(crc_slots)});
    reg_expect(A_CONTROL, 32'h3);
    reg_expect(A_FC_REFRESH, 32'h400);
    reg_expect(A_RX_MAX_BYTES, 32'h101A);
    reg_expect(A_RX_FLUSH, 32'h40);
    reg_expect(A_RX_REGION, 32'h2000);
    reg_expect(A_TX_DESC_REGION + 20, 32'h20A0);
    reg_expect(A_CAP_CONTROL, 32'h0);
    reg_expect(A_SCRIPT_STATUS + 32, 32'h0);
    reg_expect(A_RX_PACKETS, 32'h0);
    reg_expect(A_RX_CREDIT + 8, 32'h0000_0020);

    // Read and write
    set_refresh(128);
    reg_expect(A_FC_REFRESH, 128);
    reg_write_ok(A_RX_FLUSH, 32'h30);
    cfg_flush = 48;
    reg_expect(A_RX_FLUSH, 32'h30);
    reg_write_ok(A_RX_MAX_BYTES, 32'h0FFE);
    reg_expect(A_RX_MAX_BYTES, 32'h0FFE);
    reg_write_ok(A_RX_MAX_BYTES, 32'h0FFC);
    reg_expect(A_RX_MAX_BYTES, 32'h0FFC);
    reg_write_ok(A_RX_MAX_BYTES, 32'h0002);
    reg_expect(A_RX_MAX_BYTES, 32'h0002);
    reg_write_ok(A_RX_MAX_BYTES, 32'h101A);
    set_region(A_TX_DESC_REGION, 6, 8'hC8, 24);
    reg_expect(A_TX_DESC_REGION + 24, 32'h0000_18C8);
    reg_write_ok(A_CAP_CONTROL, 32'hF00F_5506);
    reg_expect(A_CAP_CONTROL, 32'hF00F_5506);
    reg_write_ok(A_CAP_CONTROL, 32'h0);

    // Errors without effect
    reg_expect_error(1'b1, A_ID, 32'h0);
    reg_expect_error(1'b1, A_TIMESTAMP_LOW, 32'h0);
    reg_expect_error(1'b1, A_SCRIPT_STATUS, 32'h1);
    reg_expect(A_ID, BLOCK_ID);
    reg_expect_error(1'b0, 16'h0138);
    reg_expect_error(1'b1, 16'h0204, 32'h1);
    reg_expect_error(1'b0, 16'h0310);
    reg_expect_error(1'b0, 16'h0330);
    reg_expect_error(1'b0, 16'h00E0);
    reg_expect_error(1'b0, 16'h0002);
    reg_expect_error(1'b0, A_SCRIPT_DATA);
    reg_expect_error(1'b1, A_FC_REFRESH, 32'd63);
    reg_expect_error(1'b1, A_RX_REGION + 20, 32'h0000_00A0);
    reg_expect_error(1'b1, A_TX_DESC_REGION + 8, 32'h0001_0140);
    reg_expect(A_FC_REFRESH, 128);
    reg_expect(A_RX_REGION + 20, 32'h0000_20A0);

    // The advertised credit is the smaller of the free blocks and the free descriptor entries.
    set_region(A_RX_REGION, 3, 96, 80);
    set_region(A_RX_DESC_REGION, 3, 96, 140);
    reg_expect(A_RX_CREDIT + 12, 32'd140, 32'h0000_0FFF);
    set_region(A_RX_DESC_REGION, 3, 40, 200);
    reg_expect(A_RX_CREDIT + 12, 32'd160, 32'h0000_0FFF);
    set_region(A_RX_DESC_REGION, 3, 96, 32);
    set_region(A_RX_REGION, 3, 96, 32);
    reg_expect(A_RX_CREDIT + 12, 32'd32, 32'h0000_0FFF);

    // Neighbouring lanes swap their regions, so that a lane that used another's would collide with it.
    for (int v = 0; v < LANES; v++) begin
      set_region(A_RX_REGION, v, 32 * (v ^ 1), 32);
      set_region(A_TX_REGION, v, 32 * (v ^ 1), 32);
      set_region(A_RX_DESC_REGION, v, 32 * (v ^ 1), 32);
      set_region(A_TX_DESC_REGION, v, 32 * (v ^ 1), 32);
    end

    // Statistics after traffic
    traffic(8'hFF, 8'hFF, short_length, max2(short_length, 130));
    cycles(400);
    drain(2000);
    reg_expect_error(1'b1, A_RX_PACKETS, 32'h0);
    quiet_link_packets(saved);
    reg_expect(A_RX_PACKETS, rx_stored_sent);
    reg_expect(A_TX_PACKETS, tx_data_seen);
    check_counter(A_RX_LINK_PACKETS, dev_fc_good_sent - 8 * reset_settle_edges, dev_fc_good_sent, "RX_LINK_PACKETS");
    low = tx_link_seen;
    reg_read_ok(A_TX_LINK_PACKETS, value);
    high = tx_link_seen + 4;
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("TX_LINK_PACKETS reads %0d, %0d to %0d were seen", value, low, high));
    reg_expect(A_RX_BAD_ICRC, 32'h0);
    reg_expect(A_RX_CUT, 32'h0);
    reg_expect(A_RX_CREDIT + 8, {4'h0, 12'(dev_fctbs[2]), 4'h0, 12'd32});
    reg_expect(A_TX_CREDIT + 8, {4'h0, 12'(dut_sent_blocks[2]), 4'h0, 12'(dev_fccl_max[2] - dut_sent_blocks[2])});
    dev_fc_period = saved;

    // Receive disabled: data packets are dropped and counted, flow control goes on
    cycles(100);
    reg_write_ok(A_CONTROL, 32'h2);
    cfg_rx_enable = 1'b0;
    cycles(20);
    for (int k = 0; k < 10; k++) dev_directed.push_back(rx_good(k % 8, 34, -1));
    wait_directed();
    cycles(40);
    reg_write_ok(A_CONTROL, 32'h3);
    cfg_rx_enable = 1'b1;
    reg_expect(A_RX_DROPPED, rx_dropped_sent);
    reg_expect(A_RX_PACKETS, rx_stored_sent);

    // Transmit disabled: the generator's packets wait, flow control goes on
    reg_write_ok(A_CONTROL, 32'h1);
    cfg_tx_enable = 1'b0;
    tx_disable_strict = 1'b1;
    for (int k = 0; k < 8; k++) push_tx(k, 66);
    cycles(400);
    tx_disable_strict = 1'b0;
    reg_write_ok(A_CONTROL, 32'h3);
    cfg_tx_enable = 1'b1;
    drain(1000);
    reg_expect(A_TX_PACKETS, tx_data_seen);

    // The timestamp counts link cycles
    begin
      int low_1;
      int high_1;
      int low_2;
      int high_2;
      timestamp_offset(low_1, high_1);
      cycles(300);
      timestamp_offset(low_2, high_2);
      if (low_2 > high_1 || low_1 > high_2)
        fail($sformatf("TIMESTAMP_LOW moved against the link cycles (offsets %0d..%0d, %0d..%0d)", low_1, high_1, low_2,
                       high_2));
      if (high_1 < link_release_edge - 1 || low_1 > link_release_edge + 8)
        fail($sformatf("TIMESTAMP_LOW does not count from the end of the link reset at edge %0d (offset %0d..%0d)",
                       link_release_edge, low_1, high_1));
    end
    drain(1000);
  endtask

  // SCRIPT INJECTIONS
  task automatic test_inject();
    int first[2];
    int base[LANES];
    watchdog_edges = 72000;
    set_refresh(64);

    // Packets 0 and 1 of lane 1 pass before the scripts start.
    push_tx(1, 34);
    push_tx(1, 34);
    drain(600);

    reg_write_ok(A_SCRIPT_ADDR, 0);
    write_entry(0, inject_entry(0, 0, 2, 21, ACT_DATA, 32'h5A3C_0FF1));
    write_entry(0, inject_entry(0, 0, 4, 24, ACT_DATA_LATE, 32'h0000_8001));
    write_entry(0, inject_entry(0, 0, 6, 0, ACT_ICRC, 32'h0102_0304));
    write_entry(0, inject_entry(0, 0, 12, 0, ACT_EBP, 32'h0));
    write_entry(0, end_entry(0));
    reg_expect(A_SCRIPT_ADDR, 32'h0000_0005);
    reg_write_ok(A_SCRIPT_ADDR + 32, 0);
    write_entry(1, inject_entry(0, 1, 1, 10, ACT_DATA, 32'hFFFF_FFFF));
    write_entry(1, inject_entry(0, 0, 6, 0, ACT_VCRC, 32'h0000_4002));
    write_entry(1, inject_entry(0, 0, 8, 0, ACT_DROP, 32'h0));
    write_entry(1, inject_entry(0, 0, 10, 0, ACT_EBP, 32'h0));
    write_entry(1, end_entry(0));
    add_injection(0, 2, 21, ACT_DATA, 32'h5A3C_0FF1);
    add_injection(0, 4, 24, ACT_DATA_LATE, 32'h0000_8001);
    add_injection(0, 6, 0, ACT_ICRC, 32'h0102_0304);
    add_injection(0, 6, 0, ACT_VCRC, 32'h0000_4002);
    add_injection(0, 8, 0, ACT_DROP, 32'h0);
    add_injection(0, 10, 0, ACT_EBP, 32'h0);
    add_injection(0, 12, 0, ACT_EBP, 32'h0);
    reg_write_ok(A_SCRIPT_CONTROL, 1);
    reg_write_ok(A_SCRIPT_CONTROL + 32, 1);

    // The engines wait for their packets; their entries refuse writes meanwhile.
    reg_expect(A_SCRIPT_STATUS, 32'h0000_0001);
    reg_expect_error(1'b1, A_SCRIPT_ADDR, 32'h0000_0009);
    reg_expect_error(1'b1, A_SCRIPT_DATA + 32, 32'h0);
    reg_expect(A_SCRIPT_ADDR, 32'h0000_0005);

    // One packet of each lane every 60 cycles, lengths mixed. Lane 0 sends alone in rounds 7 and 8, so
    // that its drop follows a packet of its own lane. Its packet 12 (EBP) spans several beats.
    for (int k = 0; k < 13; k++) begin
      push_tx(0, k == 12 ? 130 : 34 + 8 * (k % 5));
      if (k < 12 && k != 7 && k != 8) push_tx(1, 34 + 4 * (k % 7));
      if (k == 9 || k == 12) push_tx(1, 62);
      cycles(60);
    end
    drain(1500);
    reg_expect(A_SCRIPT_STATUS, 32'h0004_0000, 32'hFFFF_0001);
    reg_expect(A_SCRIPT_STATUS + 32, 32'h0003_0000, 32'hFFFF_0001);
    reg_expect(A_TX_DROPPED, 1);
    reg_expect(A_TX_CORRUPTED, 5);
    reg_expect(A_TX_PACKETS, tx_data_seen);
    if (tx_data_seen != 26) fail($sformatf("%0d packets transmitted, expected 26", tx_data_seen));

    // Four changes of each engine on consecutive packets of its lane wait in flight while the PCS asks for
    // no beat, then leave back to back. A change that runs on into the next beat can meet the next change
    // of its engine there.
    first[0] = gen_number[0];
    first[1] = gen_number[1];
    reg_write_ok(A_SCRIPT_ADDR, 0);
    reg_write_ok(A_SCRIPT_ADDR + 32, 0);
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 2; e++) begin
        bit [31:0] mask;
        int action;
        mask = rand32() | 32'h0101_0101;
        action = k == 2 - e ? ACT_DATA_LATE : ACT_DATA;
        write_entry(e, inject_entry(0, e, first[e] + k, 24 - 4 * k - e, action, mask));
        add_injection(e, first[e] + k, 24 - 4 * k - e, action, mask);
      end
    end
    reg_write_ok(A_SCRIPT_CONTROL, 1);
    reg_write_ok(A_SCRIPT_CONTROL + 32, 1);
    tx_mode = 2;
    for (int k = 0; k < 4; k++) begin
      for (int v = 0; v < 2; v++) push_tx(v, 34);
      cycles(60);
    end
    tx_mode = 0;
    for (int v = 0; v < LANES; v++) last_fc_edge[v] = edge_num;
    drain(1500);
    reg_expect(A_SCRIPT_STATUS, 32'h0004_0000, 32'hFFFF_0001);
    reg_expect(A_SCRIPT_STATUS + 32, 32'h0004_0000, 32'hFFFF_0001);
    reg_expect(A_TX_CORRUPTED, 13);
    reg_expect(A_TX_PACKETS, tx_data_seen);
    if (tx_data_seen != 34) fail($sformatf("%0d packets transmitted, expected 34", tx_data_seen));

    // Four changes of each engine wait in flight together while the PCS asks for no beat, then leave
    // back to back. Each lane sends an unchanged packet between two changed ones, so that no change that
    // runs on into the next beat meets the next change of its engine there. Entry 4 of each engine
    // still holds its end entry.
    first[0] = gen_number[0];
    first[1] = gen_number[1];
    reg_write_ok(A_SCRIPT_ADDR, 0);
    reg_write_ok(A_SCRIPT_ADDR + 32, 0);
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 2; e++) begin
        bit [31:0] mask;
        int action;
        mask = rand32() | 32'h0101_0101;
        action = k == 2 - e ? ACT_DATA_LATE : ACT_DATA;
        write_entry(e, inject_entry(0, e, first[e] + 2 * k, 24 - 4 * k - e, action, mask));
        add_injection(e, first[e] + 2 * k, 24 - 4 * k - e, action, mask);
      end
    end
    reg_write_ok(A_SCRIPT_CONTROL, 1);
    reg_write_ok(A_SCRIPT_CONTROL + 32, 1);
    tx_mode = 2;
    for (int k = 0; k < 4; k++) begin
      for (int v = 0; v < 2; v++) begin
        push_tx(v, 34);
        if (k < 3) push_tx(v, 34);
      end
      cycles(60);
    end
    tx_mode = 0;
    for (int v = 0; v < LANES; v++) last_fc_edge[v] = edge_num;
    drain(1500);
    reg_expect(A_SCRIPT_STATUS, 32'h0004_0000, 32'hFFFF_0001);
    reg_expect(A_SCRIPT_STATUS + 32, 32'h0004_0000, 32'hFFFF_0001);
    reg_expect(A_TX_CORRUPTED, 21);
    reg_expect(A_TX_PACKETS, tx_data_seen);
    if (tx_data_seen != 48) fail($sformatf("%0d packets transmitted, expected 48", tx_data_seen));

    // Both engines change consecutive packets of lane 0 in turn. The eight packets are ready together, so
    // the scheduler would hand them over in consecutive cycles if it did not wait for the engines.
    first[0] = gen_number[0];
    reg_write_ok(A_SCRIPT_ADDR, 0);
    reg_write_ok(A_SCRIPT_ADDR + 32, 0);
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 2; e++) begin
        bit [31:0] mask;
        mask = rand32() | 32'h0101_0101;
        write_entry(e, inject_entry(0, 0, first[0] + 2 * k + e, 24 - 4 * k - e, ACT_DATA, mask));
        add_injection(0, first[0] + 2 * k + e, 24 - 4 * k - e, ACT_DATA, mask);
      end
    end
    reg_write_ok(A_SCRIPT_CONTROL, 1);
    reg_write_ok(A_SCRIPT_CONTROL + 32, 1);
    tx_mode = 2;
    for (int k = 0; k < 8; k++) push_tx(0, 34);
    cycles(240);
    tx_mode = 0;
    for (int v = 0; v < LANES; v++) last_fc_edge[v] = edge_num;
    drain(1500);
    reg_expect(A_SCRIPT_STATUS, 32'h0004_0000, 32'hFFFF_0001);
    reg_expect(A_SCRIPT_STATUS + 32, 32'h0004_0000, 32'hFFFF_0001);
    reg_expect(A_TX_CORRUPTED, 29);
    reg_expect(A_TX_PACKETS, tx_data_seen);
    if (tx_data_seen != 56) fail($sformatf("%0d packets transmitted, expected 56", tx_data_seen));

    // Each engine changes packets of two lanes in turn, engine 0 on lanes 1 and 2 and engine 1 on lanes
    // 3 and 4, so that its next change is due on another lane than the last one. The packets wait with
    // transmit disabled and are then picked in lane order, since lane 0 was picked last.
    for (int v = 1; v < 5; v++) base[v] = gen_number[v];
    reg_write_ok(A_SCRIPT_ADDR, 0);
    reg_write_ok(A_SCRIPT_ADDR + 32, 0);
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 2; e++) begin
        bit [31:0] mask;
        int lane;
        mask = rand32() | 32'h0101_0101;
        lane = 1 + 2 * e + k % 2;
        write_entry(e, inject_entry(0, lane, base[lane] + k / 2, 24 - 4 * k - e, ACT_DATA, mask));
        add_injection(lane, base[lane] + k / 2, 24 - 4 * k - e, ACT_DATA, mask);
      end
    end
    reg_write_ok(A_SCRIPT_CONTROL, 1);
    reg_write_ok(A_SCRIPT_CONTROL + 32, 1);
    reg_write_ok(A_CONTROL, 32'h1);
    cfg_tx_enable = 1'b0;
    for (int k = 0; k < 2; k++)
      for (int v = 1; v < 5; v++) push_tx(v, 34);
    cycles(400);
    reg_write_ok(A_CONTROL, 32'h3);
    cfg_tx_enable = 1'b1;
    drain(1500);
    reg_expect(A_SCRIPT_STATUS, 32'h0004_0000, 32'hFFFF_0001);
    reg_expect(A_SCRIPT_STATUS + 32, 32'h0004_0000, 32'hFFFF_0001);
    reg_expect(A_TX_CORRUPTED, 37);
    reg_expect(A_TX_PACKETS, tx_data_seen);
    if (tx_data_seen != 64) fail($sformatf("%0d packets transmitted, expected 64", tx_data_seen));

    // Engine 0 changes six consecutive packets of lane 1 while the PCS asks for no beat. It has four
    // records, so its fifth change waits until the PCS asks again and the first changed packet passes the
    // CRC insertion. Engine 1 changes one packet of lane 2 and then waits for a timestamp that never
    // comes, which must not hold the scheduler.
    first[0] = gen_number[1];
    first[1] = gen_number[2];
    reg_write_ok(A_SCRIPT_ADDR, 0);
    reg_write_ok(A_SCRIPT_ADDR + 32, 0);
    for (int k = 0; k < 6; k++) begin
      bit [31:0] mask;
      mask = rand32() | 32'h0101_0101;
      write_entry(0, inject_entry(0, 1, first[0] + k, 24 - 2 * k, k == 3 ? ACT_DATA_LATE : ACT_DATA, mask));
      add_injection(1, first[0] + k, 24 - 2 * k, k == 3 ? ACT_DATA_LATE : ACT_DATA, mask);
    end
    write_entry(0, end_entry(0));
    write_entry(1, inject_entry(0, 2, first[1], 16, ACT_DATA, 32'h0F0F_F0F0));
    add_injection(2, first[1], 16, ACT_DATA, 32'h0F0F_F0F0);
    write_entry(1, inject_entry(64'hFFFF_0000_0000_0000, 2, first[1] + 1, 16, ACT_DATA, 32'hFFFF_FFFF));
    reg_write_ok(A_SCRIPT_CONTROL, 1);
    reg_write_ok(A_SCRIPT_CONTROL + 32, 1);
    tx_mode = 2;
    push_tx(2, 34);
    for (int k = 0; k < 6; k++) push_tx(1, 34);
    push_tx(2, 34);
    cycles(240);
    tx_mode = 0;
    for (int v = 0; v < LANES; v++) last_fc_edge[v] = edge_num;
    drain(1500);
    reg_expect(A_SCRIPT_STATUS, 32'h0006_0000, 32'hFFFF_0001);
    reg_expect(A_SCRIPT_STATUS + 32, 32'h0001_0101);
    reg_write_ok(A_SCRIPT_CONTROL + 32, 0);
    reg_expect(A_SCRIPT_STATUS + 32, 32'h0001_0100);
    reg_expect(A_TX_CORRUPTED, 44);
    reg_expect(A_TX_PACKETS, tx_data_seen);
    if (tx_data_seen != 72) fail($sformatf("%0d packets transmitted, expected 72", tx_data_seen));
  endtask

  // TRANSMIT TAKE
  // One engine changes the data of a packet and targets the next packet of its lane for its ICRC, its
  // VCRC or its end, twice a round. The packets wait in flight while the PCS asks for no beat and then
  // leave back to back, so that the target packet often starts in the beat that holds the change.
  function automatic int tx_start_index(int lane, int number);
    foreach (tx_starts[i]) if (tx_starts[i].lane == lane && tx_starts[i].number == number) return i;
    return -1;
  endfunction

  task automatic test_take();
    int targets[3] = '{ACT_ICRC, ACT_VCRC, ACT_EBP};
    int shared;
    int pairs;
    watchdog_edges = 34000;
    set_refresh(64);
    tx_start_logging = 1'b1;
    shared = 0;
    pairs = 0;
    for (int r = 0; r < 3; r++) begin
      int first[2];
      int lengths[2][4];
      int offsets[2][4];

      // Entries 0 to 3 of each engine; entry 4 keeps the end entry written in the first round.
      for (int e = 0; e < 2; e++) begin
        first[e] = gen_number[e];
        reg_write_ok(A_SCRIPT_ADDR + 16'(32 * e), 0);
        for (int k = 0; k < 4; k++) begin
          bit [31:0] mask;
          int action;
          mask = rand32() | 32'h0101_0101;
          lengths[e][k] = 34 + 4 * below(9);
          if (k % 2 == 0) begin
            action = below(2) == 0 ? ACT_DATA : ACT_DATA_LATE;
            offsets[e][k] = lengths[e][k] - 10 - below(5);
          end else begin
            action = targets[below(3)];
            offsets[e][k] = 0;
          end
          write_entry(e, inject_entry(0, e, first[e] + k, offsets[e][k], action, mask));
          add_injection(e, first[e] + k, offsets[e][k], action, mask);
        end
        if (r == 0) write_entry(e, end_entry(0));
      end
      reg_write_ok(A_SCRIPT_CONTROL, 1);
      reg_write_ok(A_SCRIPT_CONTROL + 32, 1);

      // Each engine's lane in turn, so that its packets leave one behind the other.
      tx_starts.delete();
      for (int e = 0; e < 2; e++) begin
        tx_mode = 2;
        for (int k = 0; k < 4; k++) begin
          push_tx(e, lengths[e][k]);
          cycles(60);
        end
        tx_mode = 0;
        for (int v = 0; v < LANES; v++) last_fc_edge[v] = edge_num;
        drain(1500);
      end
      reg_expect(A_SCRIPT_STATUS, 32'h0004_0000, 32'hFFFF_0001);
      reg_expect(A_SCRIPT_STATUS + 32, 32'h0004_0000, 32'hFFFF_0001);

      // A target packet shares a beat with the change before it when it starts in the beat of the
      // change's last byte.
      for (int e = 0; e < 2; e++) begin
        for (int k = 1; k < 4; k += 2) begin
          int changed;
          int target;
          int last_beat;
          changed = tx_start_index(e, first[e] + k - 1);
          target = tx_start_index(e, first[e] + k);
          if (changed < 0 || target < 0) continue;
          pairs++;
          last_beat = tx_starts[changed].edge_seen + (4 * tx_starts[changed].granule + offsets[e][k - 1] + 4) / 64;
          if (tx_starts[target].edge_seen == last_beat) shared++;
        end
      end
    end
    tx_start_logging = 1'b0;
    reg_expect(A_TX_CORRUPTED, 24);
    reg_expect(A_TX_PACKETS, tx_data_seen);
    if (tx_data_seen != 24) fail($sformatf("%0d packets transmitted, expected 24", tx_data_seen));
    note($sformatf("take: %0d of %0d target packets started in the beat of the change before them", shared, pairs));
    if (shared < 4) fail("fewer than 4 target packets started in the beat of the change before them");
  endtask

  // TRANSMIT CREDIT, QUEUE AND REGION CASES
  task automatic queue_tx(int count, bit [7:0] lanes, int length_low, int length_high, bit descriptor_behind = 1'b0);
    int choices[$];
    for (int v = 0; v < LANES; v++) if (lanes[v]) choices.push_back(v);
    repeat (count) begin
      tx_packet packet;
      int v;
      v = choices[below(choices.size())];
      packet = tx_new(v, length_low + 4 * below((length_high - length_low) / 4 + 1), -1);
      if (descriptor_behind) packet.descriptor_mode = 1 + below(2);
      gen_plan[v].push_back(packet);
    end
  endtask

  // A device with a large buffer advertises ABR + 2048 whenever our lane has caught up.
  task automatic test_credit_2048();
    watchdog_edges = edge_num + 14000;
    for (int v = 0; v < LANES; v++) dev_grant[v] = 2048;
    relink(1);
    cycles(100);
    for (int round = 0; round < 2; round++) begin
      queue_tx(16, 8'hFF, 26, 266);
      drain(4000);
      cycles(200);
      for (int v = 0; v < LANES; v++)
        reg_expect(A_TX_CREDIT + 16'(4 * v), {4'h0, 12'(dut_sent_blocks[v]), 4'h0, 12'd2048});
    end
  endtask

  task automatic device_credit(int blocks);
    for (int v = 0; v < LANES; v++) begin
      dev_grant[v] = blocks;
      dev_fc_q.push_back(v);
    end
  endtask

  // One lane keeps the send queue full while the PCS takes three beats in five.
  task automatic test_send_queue();
    int lane;
    watchdog_edges = edge_num + 30000;
    lane = below(LANES);
    device_credit(2000);
    cycles(100);
    tx_mode = 1;
    traffic(8'h00, 8'(1 << lane), 26, 206);
    while (tx_lane_seen[lane] < 2000) @(tick);
    drain(3000);
    tx_mode = 0;
    note($sformatf("send queue: lane %0d sent %0d packets", lane, tx_lane_seen[lane]));
  endtask

  // The region of one lane runs past row 255 and entry 255, and the other lanes keep clear of its wrapped part.
  task automatic test_region_wrap();
    int lane;
    int first;
    int next;
    watchdog_edges = edge_num + 12000;
    lane = below(LANES);
    first = 233 + below(12);
    next = 12;
    for (int v = 0; v < LANES; v++) begin
      if (v == lane) continue;
      set_region(A_TX_REGION, v, next, 31);
      set_region(A_TX_DESC_REGION, v, next, 31);
      next += 31;
    end
    set_region(A_TX_REGION, lane, first, 24);
    set_region(A_TX_DESC_REGION, lane, first, 24);
    note($sformatf("region wrap: lane %0d from row and entry %0d, %0d of 24 past 255", lane, first, first - 232));
    traffic(8'h00, 8'(1 << lane), 26, 998);
    while (tx_lane_seen[lane] < 300) @(tick);
    drain(3000);
  endtask

  // Regions written once the block is idle after traffic. A region of four descriptor entries has no room for a
  // descriptor sent ahead of its data, so each one goes with or after its packet's last word.
  task automatic test_region_move_tx();
    watchdog_edges = edge_num + 24000;
    queue_tx(200, 8'hFF, 26, 646);
    drain(6000);
    cycles(50);
    for (int v = 0; v < LANES; v++) begin
      set_region(A_TX_REGION, v, 32 * v, 10);
      set_region(A_TX_DESC_REGION, v, 32 * v, v % 2 == 1 ? 5 : 4);
    end
    queue_tx(400, 8'hFF, 26, 646, 1'b1);
    drain(12000);
  endtask

  // Packets of a lane whose words and descriptor have all been sent
  function automatic int complete_waiting(int v);
    int count;
    count = 0;
    for (int i = 0; i < tx_expect[v].size() - gen_desc_q[v].size(); i++)
      if (tx_expect[v][i].last_word < gen_words_sent[v]) count++;
    return count;
  endfunction

  // Mixed lengths with every lane backlogged, filled while the PCS asks for no beat.
  task automatic test_mixed_rate();
    int fewest;
    watchdog_edges = edge_num + 12000;
    device_credit(2000);
    tx_mode = 2;
    traffic(8'h00, 8'hFF, short_length, 306);
    cycles(800);
    tx_mode = 0;
    for (int v = 0; v < LANES; v++) last_fc_edge[v] = edge_num;

    // The bar is the workload's 100% of granules, because the requirements ask a beat every cycle for every
    // packet from the shortest full-rate length up (66 bytes at one slot, 34 at two and three), not only for it.
    fewest = 1 << 30;
    fork
      begin
        wait_window(100, 4000);
        expect_rates($sformatf("mixed lengths, %0d to 306 bytes", short_length), 1'b0, 1'b1);
      end
      begin
        wait (tx_window);
        while (tx_window) begin
          for (int v = 0; v < LANES; v++) fewest = min2(fewest, complete_waiting(v));
          @(tick);
        end
      end
    join
    note($sformatf("mixed rate: every lane held %0d complete packets or more in the window", fewest));
    if (fewest < 6)
      fail($sformatf("a lane held only %0d complete packets in the window, too few to measure the rate", fewest));
    drain(3000);
  endtask

  // Mixed lengths both ways at a beat every cycle on every lane. Lanes flush between packets often
  // enough that the receive buffer needs more than the odd cycles' write slots.
  task automatic test_mixed_receive();
    watchdog_edges = edge_num + 12000;
    traffic(8'hFF, 8'hFF, 66, 1026);
    cycles(4000);
    drain(4000);
  endtask

  // Mixed lengths up to 1026 bytes on every lane, receive only, the device sending whenever our credit
  // allows. Every cycle in which the device has no packet within our credit counts as held back. The
  // credit loop's start may hold it back in the first START_CYCLES cycles, and nothing may after them.
  task automatic test_rx_rate_long();
    localparam int START_CYCLES = 300;
    int length;
    int blocked_before;
    int held_start;
    int held_after;
    int new_words_before;
    int words_before;
    int words_sent;
    int log_before;
    int bytes_stored;
    int start;
    length = 24000;
    if ($value$plusargs("rate_cycles=%d", length)) ;
    watchdog_edges = edge_num + length + 6000;
    held_start = 0;
    held_after = 0;
    new_words_before = desc_new_word;
    words_before = 0;
    for (int v = 0; v < LANES; v++) words_before += ana_base[v] / WORD_BYTES + ana_words[v];
    log_before = rx_log.size();
    traffic(8'hFF, 8'h00, short_length, 1026);
    rx_window = 1'b1;
    rx_window_blocked = 0;
    start = edge_num;
    while (edge_num - start < length) begin
      blocked_before = rx_window_blocked;
      @(tick);
      if (rx_window_blocked != blocked_before) begin
        if (edge_num - start <= START_CYCLES) held_start++;
        else held_after++;
      end
    end
    rx_window = 1'b0;
    drain(4000);

    // Flushes show as packets with new_word set, and the partial words as analyzer words beyond the bytes
    words_sent = -words_before;
    for (int v = 0; v < LANES; v++) words_sent += ana_base[v] / WORD_BYTES + ana_words[v];
    bytes_stored = 0;
    for (int k = log_before; k < rx_log.size(); k++)
      if (rx_log[k].stored) bytes_stored += 4 * rx_log[k].length_low;
    $display("FIGURE rx_held_cycles %0d", held_start + held_after);
    note($sformatf("long packets: %0d cycles, held back by credit in %0d of the first %0d and %0d after them",
                   length, held_start, START_CYCLES, held_after));
    note($sformatf("long packets: %0d packets after a flush, %0d analyzer words for %0d stored bytes (%0d words)",
                   desc_new_word - new_words_before, words_sent, bytes_stored, bytes_stored / WORD_BYTES));
    if (held_after > 0)
      fail($sformatf("the device was held back by credit in %0d cycles after the first %0d", held_after,
                     START_CYCLES));
  endtask

  // CAPTURE
  function automatic bit [63:0] stamp_of(bit [255:0] upper, bit little);
    bit [63:0] stamp;
    for (int k = 0; k < 8; k++)
      if (little) stamp[8*k +: 8] = upper[8*(24 + k) +: 8];
      else stamp[8*(7 - k) +: 8] = upper[8*(24 + k) +: 8];
    return stamp;
  endfunction

  longint stamp_offset = 0;
  bit stamp_known = 1'b0;

  task automatic read_records(int count);
    cap_result.delete();
    for (int r = 0; r < count; r++) begin
      cap_read_q.push_back(2 * r);
      cap_read_q.push_back(2 * r + 1);
    end
    while (cap_read_q.size() > 0) @(tick);
    cycles(20);
  endtask

  task automatic check_records(int count);
    int next_index[2];
    next_index[0] = 0;
    next_index[1] = 0;
    for (int r = 0; r < count; r++) begin
      bit [255:0] lower;
      bit [255:0] upper;
      octets_t head;
      bit found;
      if (!cap_result.exists(2 * r) || !cap_result.exists(2 * r + 1)) begin
        fail($sformatf("capture record %0d was not read", r));
        return;
      end
      lower = cap_result[2 * r];
      upper = cap_result[2 * r + 1];
      for (int k = 0; k < 32; k++) head.push_back(lower[8*k +: 8]);
      for (int k = 0; k < 24; k++) head.push_back(upper[8*k +: 8]);
      found = 1'b0;
      for (int order = 1; order >= 0 && !found; order--) begin
        bit [63:0] stamp;
        bit transmit;
        stamp = stamp_of(upper, order[0]);
        transmit = stamp[63];
        for (int i = next_index[transmit]; i < cap_seen.size(); i++) begin
          seen_packet seen;
          seen = cap_seen[i];
          if (seen.transmit != transmit || seen.recorded || seen.lane != stamp[62:60] || seen.head != head) continue;
          if (!order) begin
            fail($sformatf("capture record %0d holds its timestamp most significant byte first", r));
            return;
          end
          if (!stamp_known) begin
            stamp_known = 1'b1;
            stamp_offset = longint'(stamp[59:0]) - seen.edge_seen;
            note($sformatf("capture timestamps are edge %0d", stamp_offset));
          end
          if (longint'(stamp[59:0]) - seen.edge_seen != stamp_offset) begin
            fail($sformatf("capture record %0d (%0s lane %0d) has timestamp %0d, expected %0d", r,
                           transmit ? "transmit" : "receive", seen.lane, stamp[59:0], seen.edge_seen + stamp_offset));
            return;
          end
          seen.recorded = 1'b1;
          next_index[transmit] = i + 1;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        if (verbose) foreach (cap_seen[i])
          note($sformatf("seen %0d: %0s lane %0d edge %0d recorded %0d head %h%h", i,
                         cap_seen[i].transmit ? "tx" : "rx", cap_seen[i].lane, cap_seen[i].edge_seen,
                         cap_seen[i].recorded, cap_seen[i].head[0], cap_seen[i].head[1]));
        fail($sformatf("capture record %0d matches no packet in order: %h %h", r, upper, lower));
        return;
      end
    end
  endtask

  task automatic capture_check(bit expect_full);
    logic [31:0] records;
    logic [31:0] missed;
    reg_read_ok(A_CAP_RECORDS, records);
    reg_read_ok(A_CAP_MISSED, missed);
    note($sformatf("capture: %0d matches, %0d records, %0d missed", cap_matches, records, missed));
    if (records + missed != cap_matches)
      fail($sformatf("capture records %0d plus missed %0d is not the %0d matches", records, missed, cap_matches));
    if (expect_full && records != 256) fail($sformatf("capture holds %0d records, expected 256", records));
    if (records > 256) fail("capture holds more than 256 records");
    read_records(expect_full ? 4 : records);
    check_records(expect_full ? 4 : records);
    if (!cap_paced) return;

    // A match with no other match or holding packet within 16 cycles of its start is always recorded.
    foreach (cap_seen[i]) begin
      bit isolated;
      isolated = 1'b1;
      foreach (cap_seen[j])
        if (j != i && cap_seen[j].edge_seen - cap_seen[i].edge_seen <= 16 &&
            cap_seen[i].edge_seen - cap_seen[j].edge_seen <= 16) isolated = 1'b0;
      foreach (cap_holders[k])
        if (cap_holders[k] - cap_seen[i].edge_seen <= 16 && cap_seen[i].edge_seen - cap_holders[k] <= 16 &&
            !(cap_seen[i].held && cap_holders[k] == cap_seen[i].edge_seen)) isolated = 1'b0;
      if (isolated) cap_isolated++;
      if (isolated && !cap_seen[i].recorded)
        fail($sformatf("isolated %0s match of lane %0d at edge %0d was not recorded", cap_seen[i].transmit ? "transmit" :
                       "receive", cap_seen[i].lane, cap_seen[i].edge_seen));
    end
  endtask

  task automatic test_capture();
    watchdog_edges = 11000;
    set_refresh(64);
    set_capture(1'b1, 1'b1, 1'b1, 8'hFF, 8'h00, 8'h00);
    traffic(8'hFF, 8'hFF, short_length, max2(short_length, 66));
    cycles(90);
    drain(2000);
    capture_check(1'b0);

    set_capture(1'b1, 1'b1, 1'b0, 8'b0000_0110, 8'h64, 8'hF0);
    traffic(8'hFF, 8'hFF, short_length, max2(short_length, 98));
    cycles(400);
    drain(2000);
    capture_check(1'b0);

    // Sparse matches on lanes 3 and 5 at three beats in five, among packets of other lanes
    rx_valid_mode = 1;
    tx_mode = 1;
    cap_paced = 1'b1;
    set_capture(1'b1, 1'b1, 1'b1, 8'b0010_1000, 8'h00, 8'h00);
    for (int k = 0; k < 10; k++) begin
      dev_directed.push_back(rx_good(5, short_length, -1));
      for (int m = 0; m < 8; m++) dev_directed.push_back(rx_good(m < 3 ? m : m == 3 ? 4 : m == 4 ? 6 : 7, short_length, -1));
    end
    wait_directed(3000);
    cycles(40);
    for (int k = 0; k < 10; k++) begin
      push_tx(3, short_length);
      push_tx(k % 3, short_length);
      cycles(40);
    end
    drain(2000);
    capture_check(1'b0);
    note($sformatf("capture: %0d isolated matches, all recorded", cap_isolated));
    if (cap_isolated < 20) fail("the capture stimulus gave fewer than 20 isolated matches");
    rx_valid_mode = 0;
    tx_mode = 0;
    cap_paced = 1'b0;

    // Capture builds one record at a time, so matches on every packet fill it with some wait. Meanwhile
    // rows 0 to 3 are read on every quarter edge, CAP_RECORDS is polled and div_sync comes at random.
    capture_watch_fill();
  endtask

  // A sync can stretch a quarter cycle after a read of the capture buffer, and the read must still
  // hold the buffer's port until the quarter edge, against the writes of new records. A watch read
  // of a row below the CAP_RECORDS read before it must give that row's final record, and any other
  // watch read the row's final or earlier record.
  task automatic capture_watch_fill();
    bit [255:0] earlier[8];
    bit filling;
    int judged;
    int stale;
    for (int a = 0; a < 8; a++) begin
      if (!cap_result.exists(a)) begin
        fail($sformatf("capture watch: address %0d was not read before the fill", a));
        return;
      end
      earlier[a] = cap_result[a];
    end
    set_capture(1'b1, 1'b1, 1'b1, 8'hFF, 8'h00, 8'h00);
    cap_known = 0;
    cap_log_addr.delete();
    cap_log_known.delete();
    cap_log_data.delete();
    cap_watch = 1'b1;
    traffic(8'hFF, 8'hFF, short_length, short_length);
    filling = 1'b1;
    fork
      begin
        int start;
        start = edge_num;
        while (cap_known < 256 && edge_num - start < 2500) @(tick);
        dev_mode = 0;
        gen_mode = 0;
        filling = 1'b0;
      end
      while (filling) begin
        logic [31:0] value;
        reg_read_ok(A_CAP_RECORDS, value);
        cap_known = int'(value);
      end
      while (filling) begin
        cycles(20 + below(41));
        if (!filling) break;
        div_sync = 1'b1;
        cycles(1 + below(2));
        div_sync = 1'b0;
      end
    join
    cap_watch = 1'b0;
    drain(2000);
    capture_check(1'b1);
    judged = 0;
    stale = 0;
    foreach (cap_log_addr[i]) begin
      int a;
      a = cap_log_addr[i];
      if (cap_log_known[i] > a / 2) begin
        judged++;
        if (cap_log_data[i] !== cap_result[a]) begin
          fail($sformatf("capture watch read %0d of address %0d after CAP_RECORDS %0d is %h, the record reads %h", i,
                         a, cap_log_known[i], cap_log_data[i], cap_result[a]));
          return;
        end
      end else if (cap_log_data[i] !== cap_result[a]) begin
        stale++;
        if (cap_log_data[i] !== earlier[a]) begin
          fail($sformatf("capture watch read %0d of address %0d before its record is %h, neither record", i, a,
                         cap_log_data[i]));
          return;
        end
      end
    end
    note($sformatf("capture watch: %0d reads, %0d of written rows, %0d of rows not yet written", cap_log_addr.size(),
                   judged, stale));
    if (judged < 200) fail("capture watch: fewer than 200 reads of written rows");
  endtask

  // RECEIVE CHECKS
  int burst_flush = 2;       // smallest legal RX_FLUSH_CYCLES

  task automatic test_receive();
    int saved;
    int base_seen[LANES];
    int cuts_sent;
    int limits[5] = '{40, 42, 64, 66, 78};
    int short_lengths[2] = '{22, 14};
    rx_packet packet;
    watchdog_edges = 12000;
    cuts_sent = 3;
    set_refresh(64);

    // Eight flow control packets in one beat: each lane gets one block of credit.
    dev_fc_period = 0;
    for (int v = 0; v < LANES; v++) dev_grant[v] = 0;
    cycles(40);
    for (int v = 0; v < LANES; v++) dev_fc_q.push_back(v);
    cycles(100);
    for (int v = 0; v < LANES; v++) begin
      base_seen[v] = tx_lane_seen[v];
      push_tx(v, 34);
      push_tx(v, 34);
    end
    cycles(200);
    for (int v = 0; v < LANES; v++) dev_grant[v] = 1;
    dev_fc_all_beats = 1;
    cycles(200);
    for (int v = 0; v < LANES; v++)
      if (tx_lane_seen[v] != base_seen[v] + 1)
        fail($sformatf("lane %0d sent %0d packets on one block of credit from a beat of eight flow control packets", v,
                       tx_lane_seen[v] - base_seen[v]));
    for (int v = 0; v < LANES; v++) dev_grant[v] = 1024;
    dev_fc_all_beats = 1;
    dev_fc_period = 15;
    drain(1000);

    // Bad CRCs, EBP and cuts, with good packets between
    dev_directed.push_back(rx_variant(0, 66, "bad_icrc"));
    dev_directed.push_back(rx_good(1, 34, -1));
    dev_directed.push_back(rx_variant(2, 98, "bad_vcrc"));
    dev_directed.push_back(rx_variant(3, 42, "bad_both"));
    dev_directed.push_back(rx_variant(4, 130, "ebp"));
    dev_directed.push_back(rx_variant(5, 34, "long"));
    dev_directed.push_back(rx_good(6, 38, -1));
    dev_directed.push_back(rx_variant(7, 66, "truncated"));
    dev_directed.push_back(rx_good(0, 98, -1));
    dev_directed.push_back(rx_good(9, 34, -1));
    dev_directed.push_back(rx_good(1, 66, -1));
    dev_fc_raw.push_back(fc_packet(0, 2, 0, 0, 16'h0001));
    dev_fc_raw.push_back(fc_packet(3, 2, 0, 0, 16'h0000));
    wait_directed();
    drain(1000);

    // Packets shorter than 26 bytes are stored and marked bad, from every start granule. A flow control
    // packet follows each, so that the beat holds a second end symbol close behind.
    for (int g = 0; g < 16; g++) begin
      foreach (short_lengths[i]) begin
        packet = rx_good((g + 3 * i) % 8, short_lengths[i], -1);
        packet.icrc_good = 1'b0;
        packet.judge_vcrc = 1'b0;
        send_at(packet, g, 1'b1);
      end
    end
    wait_directed();
    drain(1000);

    // Cut at RX_MAX_BYTES, and a packet of exactly that length. With bit 1 of the limit clear, the longest
    // packet within it is two bytes shorter.
    reg_write_ok(A_RX_MAX_BYTES, 66);
    dev_directed.push_back(rx_over_limit(3, 98, 66));
    dev_directed.push_back(rx_good(3, 66, -1));
    dev_directed.push_back(rx_good(4, 34, -1));
    wait_directed();
    drain(1000);
    reg_write_ok(A_RX_MAX_BYTES, 64);
    dev_directed.push_back(rx_over_limit(5, 98, 64));
    dev_directed.push_back(rx_good(5, 62, -1));
    wait_directed();
    drain(1000);
    cuts_sent += 1;

    // Cuts at RX_MAX_BYTES from every start granule
    foreach (limits[i]) begin
      reg_write_ok(A_RX_MAX_BYTES, limits[i]);
      for (int g = 0; g < 16; g++) send_at(rx_over_limit((g + i) % 8, 98, limits[i]), g, 1'b0);
      wait_directed();
      drain(1000);
      cuts_sent += 16;
    end
    reg_write_ok(A_RX_MAX_BYTES, 32'h101A);

    // Bursts of 66-byte packets back to back on two to four even lanes and then on every lane in turn, at
    // the smallest legal flush time, load the staging registers most. Each burst starts at another granule.
    reg_write_ok(A_RX_FLUSH, burst_flush);
    cfg_flush = burst_flush;
    for (int b = 0; b < 6; b++) begin
      wait_directed();
      rx_granule = 0;
      repeat (3 * b) push_idle();
      for (int k = 0; k < 30; k++) dev_send(rx_good(2 * (k % (2 + b % 3)), 66, -1));
      for (int k = 0; k < 30; k++) dev_send(rx_good((k + b) % 8, 66, -1));
      wait_directed();
      drain(1000);
    end
    reg_write_ok(A_RX_FLUSH, 32'h40);
    cfg_flush = 64;

    // 26-byte packets: isolated beats with three packet ends, then a stream at three beats in five
    for (int k = 0; k < 8; k++) begin
      burst_lanes = '{k % 8, (k + 3) % 8, (k + 5) % 8};
      burst_pending = 1;
      cycles(8);
    end
    drain(1000);
    if (crc_slots >= 2) begin
      rx_valid_mode = 1;
      traffic(8'hFF, 8'h00, 26, 26);
      cycles(400);
      dev_mode = 0;
      rx_valid_mode = 0;
      drain(1000);
    end
    note($sformatf("%0d receive beats held three packet ends", beats_three_ends));
    if (beats_three_ends == 0) fail("no receive beat held three packet ends");

    // A lone packet on a quiet lane is flushed; a packet within the flush time is packed behind the one before.
    cycles(cfg_flush + 20);
    packet = rx_good(5, 38, -1);
    dev_directed.push_back(packet);
    wait_directed();
    lone_deadline[5] = packet.end_edge + cfg_flush + 48;
    dev_directed.push_back(rx_good(6, 34, -1));
    wait_directed();
    cycles(cfg_flush - 24);
    packet = rx_good(6, 42, -1);
    dev_directed.push_back(packet);
    wait_directed();
    lone_deadline[6] = packet.end_edge + cfg_flush + 48;
    drain(1000);
    note($sformatf("lone packets reached the analyzer at most %0d cycles after their end", flush_latency_max));

    // Statistics
    quiet_link_packets(saved);
    reg_expect(A_RX_PACKETS, rx_stored_sent);
    reg_expect(A_RX_BAD_ICRC, desc_bad_icrc);
    reg_expect(A_RX_BAD_VCRC, desc_bad_vcrc);
    reg_expect(A_RX_CUT, cuts_sent);
    if (desc_cut != cuts_sent) fail($sformatf("%0d descriptors marked cut, expected %0d", desc_cut, cuts_sent));
    check_counter(A_RX_LINK_PACKETS, dev_fc_good_sent - 8 * reset_settle_edges, dev_fc_good_sent, "RX_LINK_PACKETS");
    reg_expect(A_RX_BAD_LINK, 2);
    reg_expect(A_RX_DROPPED, rx_dropped_sent);
    if (rx_dropped_sent != 1) fail("the bench dropped no packet of a lane above 7");
    reg_expect(A_RX_OVERFLOW, 0);
    reg_expect(A_TX_CREDIT + 8, {4'h0, 12'(dut_sent_blocks[2]), 4'h0, 12'(dev_fccl_max[2] - dut_sent_blocks[2])});
    dev_fc_period = saved;
  endtask

  // LARGEST PACKETS AND REGION OVERRUN
  task automatic test_mtu();
    rx_packet packet;
    watchdog_edges = 6000;
    set_refresh(64);
    // Receive descriptor regions use an even number of entries, so lanes 1 and 2 get 16 for 15-block packets.
    lane_regions(0, 0, 66);
    lane_regions(1, 66, 15);
    lane_regions(2, 82, 15);
    set_region(A_RX_DESC_REGION, 1, 66, 16);
    set_region(A_RX_DESC_REGION, 2, 82, 16);
    for (int k = 0; k < 3; k++) begin
      dev_directed.push_back(rx_good(0, 4122, -1));
      dev_directed.push_back(rx_good(1 + k % 2, 34 + 32 * k, -1));
      push_tx(0, 4122);
      push_tx(1, 66);
      push_tx(2, 34 + 64 * k);
    end
    wait_directed(3000);
    drain(3000);

    // Lane 1 (15 rows) takes a legal packet with the analyzer stalled, then one that runs past its header and region.
    ana_mode = 2;
    packet = rx_good(1, 958, -1);
    dev_directed.push_back(packet);
    packet = rx_good(1, 1282, -1);
    for (int k = 0; k < 120; k++) packet.sent.push_back(byte'(rand32()));
    packet.ignore_credit = 1'b1;
    packet.cut = 1'b1;
    packet.length_low = 1;
    packet.length_high = (15 * WORD_BYTES - 956) / 4 + 64;
    packet.compare_bytes = 1280;
    packet.check_crc = 1'b0;
    packet.check_vcrc_field = 1'b0;
    set_blocks(packet);
    dev_directed.push_back(packet);
    wait_directed();
    cycles(300);
    ana_mode = 0;
    drain(1500);
    dev_directed.push_back(rx_good(1, 34, -1));
    dev_directed.push_back(rx_good(2, 34, -1));
    push_tx(1, 34);
    wait_directed();
    drain(1000);

    // With the analyzer stalled, the credit of lane 5 stops at its four descriptor entries.
    set_region(A_RX_DESC_REGION, 5, 160, 4);
    cycles(100);
    ana_mode = 2;
    for (int k = 0; k < 8; k++) dev_directed.push_back(rx_good(5, 34, -1));
    cycles(400);
    note($sformatf("lane 5 with four descriptor entries took %0d of 8 one-block packets with the analyzer stalled",
                   8 - dev_directed.size()));
    if (dev_directed.size() == 0) fail("lane 5 took eight packets on four descriptor entries with the analyzer stalled");
    ana_mode = 0;
    wait_directed();
    drain(1000);
  endtask

  // RECEIVE CREDIT ACROSS FLUSHES
  // The analyzer stays stalled while the device spends the credit of a small lane region on one-block
  // packets that each come after a flush. Each packet waits 50 to 90 cycles and then for the lane's next
  // flow control packet. The device sends against the largest FCCL of the lane since the region was set,
  // not the latest one, because the link layer lets it use any FCCL that it was sent.
  task automatic credit_flush_case(int rows);
    int lengths[4] = '{46, 30, 58, 50};
    rx_packet sent[$];
    int granted;
    int release_edge;
    int next_edge;
    int taken;

    // Small region, stalled analyzer
    set_refresh(64);
    set_region(A_RX_REGION, 0, 0, rows);
    set_region(A_RX_DESC_REGION, 0, 0, 8);
    reg_write_ok(A_RX_FLUSH, 20);
    cfg_flush = 20;
    ana_mode = 2;
    cycles(200);

    // Four packets, each after a flush
    granted = dut_fccl[0];
    release_edge = edge_num + 600;
    next_edge = edge_num;
    foreach (lengths[k]) begin
      rx_packet packet;
      packet = rx_good(0, lengths[k], -1);
      packet.ignore_credit = 1'b1;
      sent.push_back(packet);
      while (edge_num < next_edge || last_fc_edge[0] < next_edge || granted - dev_fctbs[0] < packet.blocks) begin
        @(tick);
        granted = max2(granted, dut_fccl[0]);
        if (edge_num >= release_edge) ana_mode = 0;
      end
      dev_directed.push_back(packet);
      while (dev_directed.size() > 0) begin
        @(tick);
        granted = max2(granted, dut_fccl[0]);
        if (edge_num >= release_edge) ana_mode = 0;
      end
      next_edge = packet.start_edge + 50 + below(41);
    end
    while (edge_num < release_edge) @(tick);
    ana_mode = 0;

    // Analyzer released, every packet judged
    taken = 0;
    foreach (sent[k]) if (sent[k].start_edge < release_edge) taken++;
    note($sformatf("lane 0 with %0d rows took %0d of 4 one-block packets with the analyzer stalled, FCCL up to %0d",
                   rows, taken, granted));
    drain(2000);
  endtask

  task automatic test_credit_flush();
    watchdog_edges = edge_num + 8000;
    credit_flush_case(2);
    relink(0);
    credit_flush_case(1);
  endtask

  // REGIONS WRITTEN AFTER TRAFFIC
  task automatic rx_packets(bit [7:0] lanes, int count);
    traffic(lanes, 8'h00, short_length, max2(short_length, 258));
    count += rx_stored_sent;
    while (rx_stored_sent < count) @(tick);
    drain(3000);
  endtask

  task automatic test_region_move_rx();
    int rows[LANES];
    int entries[LANES];
    int row_total;
    int entry_total;
    int row;
    int entry;
    watchdog_edges = edge_num + 30000;

    // Default layout
    set_refresh(64);
    rx_packets(8'hFF, 150);

    // Every lane moves, the lanes side by side from a random first row and entry.
    row_total = 0;
    entry_total = 0;
    for (int v = 0; v < LANES; v++) begin
      rows[v] = 8 + below(21);
      entries[v] = 8 + 2 * below(11);
      row_total += rows[v];
      entry_total += entries[v];
    end
    row = 1 + below(256 - row_total);
    entry = 2 + 2 * below((256 - entry_total) / 2);
    for (int v = 0; v < LANES; v++) begin
      set_region(A_RX_REGION, v, row, rows[v]);
      set_region(A_RX_DESC_REGION, v, entry, entries[v]);
      note($sformatf("lane %0d moved to rows %0d to %0d and entries %0d to %0d", v, row, row + rows[v] - 1, entry,
                     entry + entries[v] - 1));
      row += rows[v];
      entry += entries[v];
    end
    cycles(200);
    rx_packets(8'hFF, 150);

    // After 6 to 25 packets on lane 3, more than its next region holds, lane 3 gets four descriptor
    // entries, which fill while the analyzer stalls and then drain. The region is then written back to
    // 32 entries.
    relink(2);
    set_refresh(64);
    rx_packets(8'h08, 6 + below(20));
    set_region(A_RX_DESC_REGION, 3, 96, 4);
    cycles(200);
    ana_mode = 2;
    for (int k = 0; k < 7; k++) dev_directed.push_back(rx_good(3, 34, -1));
    cycles(400);
    note($sformatf("lane 3 with four descriptor entries took %0d of 7 packets with the analyzer stalled",
                   7 - dev_directed.size()));
    ana_mode = 0;
    wait_directed();
    drain(1000);
    set_region(A_RX_DESC_REGION, 3, 96, 32);
    cycles(200);
    rx_packets(8'hFF, 150);
  endtask

  // SPLIT QUEUE OVERFLOW
  // A packet that a dropped beat touches must still be stored up to its cut, marked cut and numbered.
  // Which beats are dropped is not known here, so every packet of the bursts may arrive cut.
  function automatic void overflow_send(int length);
    int lanes[$];
    rx_packet packet;
    for (int v = 0; v < LANES; v++) if (dev_available(v) >= blocks_of(length)) lanes.push_back(v);
    if (lanes.size() == 0) return;
    packet = rx_good(lanes[below(lanes.size())], length, -1);
    packet.cut_allowed = 1'b1;
    dev_send(packet);
    packet.flush = 2;
  endfunction

  task automatic test_overflow();
    logic [31:0] overflows;
    int saved;
    watchdog_edges = edge_num + 20000;
    set_refresh(64);
    cycles(200);

    // Bursts
    for (int b = 0; b < 60; b++) begin
      int count;
      wait_directed();
      rx_granule = 0;
      repeat (below(16)) push_idle();
      count = 6 + below(9);
      for (int k = 0; k < count; k++) begin
        overflow_send(26 + 4 * below(2));
        if (below(10) == 0) overflow_send(66 + 4 * below(59));
      end
      wait_directed();
      cycles(40 + below(81));
    end
    drain(2000);

    // Counters
    quiet_link_packets(saved);
    reg_read_ok(A_RX_OVERFLOW, overflows);
    note($sformatf("overflow: %0d beats dropped, %0d of %0d packets cut", overflows, desc_cut, rx_stored_sent));
    reg_expect(A_RX_PACKETS, rx_stored_sent);
    reg_expect(A_RX_CUT, desc_cut);
    dev_fc_period = saved;
  endtask

  // LONE PACKET DELAY AND THE TRANSMIT DISABLE BOUND
  // A lone packet on a quiet port, at each flush time: from the edge that samples its last beat to the edge that
  // takes its descriptor, at most 27 link cycles or RX_FLUSH_CYCLES + 18 where that is more (the specification's
  // staging). A packet whose bytes end on a word boundary needs no flush. +bound_margin=N moves both bounds.
  task automatic test_lone();
    int saved;
    int margin;
    int worst;
    int flushes[10] = '{2, 3, 4, 5, 6, 8, 9, 10, 16, 64};
    int lengths[8] = '{34, 66, 98, 182, 482, 514, 778, 1026};
    rx_packet packet;
    margin = 0;
    if ($value$plusargs("bound_margin=%d", margin)) ;
    watchdog_edges = edge_num + 120000;
    ana_mode = 0;
    quiet_link_packets(saved);
    foreach (flushes[f]) begin
      reg_write_ok(A_RX_FLUSH, flushes[f]);
      cfg_flush = flushes[f];
      worst = 0;
      for (int r = 0; r < 2; r++) begin
        foreach (lengths[i]) begin
          cycles(200 + below(4));
          packet = rx_good(below(LANES), lengths[i], -1);
          dev_directed.push_back(packet);
          wait_directed();
          flush_latency_max = 0;
          lone_deadline[packet.lane] = packet.end_edge + max2(27, cfg_flush + 18) + margin;
          cycles(cfg_flush + 60);
          if (!packet.delivered) fail($sformatf("lone packet of %0d bytes not delivered", lengths[i]));
          worst = max2(worst, flush_latency_max);
        end
      end
      note($sformatf("lone packets at a flush time of %0d: at most %0d link cycles", cfg_flush, worst));
    end
    reg_write_ok(A_RX_FLUSH, 32'h40);
    cfg_flush = 64;
    dev_fc_period = saved;
    drain(1000);
  endtask

  // Clearing the transmit enable with every lane at full rate. The last data packet starts at most
  // 2 + B + TX_BUFFER_LATENCY link cycles after the write takes effect, where B beats hold the packets ahead of it in
  // the packet list (15 at one slot, 31 at two and three) and one flow control packet of each lane (the
  // interface's register port). The bench sees only the ports, so it counts from the first link edge after the
  // clk_reg edge that samples reg_req, where the write takes effect 27 to 31 link cycles later. Runs the shortest
  // full-rate length and 66 bytes.
  task automatic test_disable_bound();
    int sampled;
    int ack_edge;
    int margin;
    int ahead;
    int bound;
    int worst;
    int least;
    int lengths[$];
    logic [31:0] rdata;
    bit error;
    margin = 0;
    if ($value$plusargs("bound_margin=%d", margin)) ;
    watchdog_edges = edge_num + 40000;
    set_refresh(64);
    ahead = crc_slots == 1 ? 15 : 31;
    lengths.push_back(short_length);
    if (short_length != 66) lengths.push_back(66);
    foreach (lengths[i]) begin
      bound = 2 + (ahead * (lengths[i] + 2) / 4 + 2 * LANES + 15) / 16 + 12 + margin;
      worst = 0;
      least = 1 << 30;
      traffic(8'h00, 8'hFF, lengths[i], lengths[i]);
      cycles(500);
      for (int k = 0; k < 12; k++) begin
        cycles(100 + below(8));
        reg_raise(1'b1, A_CONTROL, 32'h1);
        @(posedge clk_reg);
        @(posedge clk_link);
        sampled = edge_num;
        reg_wait_ack(rdata, error);
        ack_edge = edge_num;
        @(negedge clk_reg);
        reg_lower();
        if (error) fail("the write that clears the transmit enable returned reg_error");
        cfg_tx_enable = 1'b0;
        cycles(100);
        worst = max2(worst, tx_last_start_edge - sampled);
        least = min2(least, ack_edge - tx_last_start_edge);
        reg_write_ok(A_CONTROL, 32'h3);
        cfg_tx_enable = 1'b1;
        cycles(100);
      end
      note($sformatf("transmit disabled at full rate, %0d-byte packets: last start at most %0d link cycles after the edge that follows reg_req's sampling (bound 31 + %0d), at least %0d before reg_ack",
                     lengths[i], worst, bound, least));
      if (worst > 31 + bound)
        fail($sformatf("%0d-byte packets: a data packet started %0d link cycles after the write was sampled, bound 31 + %0d",
                       lengths[i], worst, bound));
      drain(3000);
    end
  endtask

  // DEVICE PAST OUR CREDIT
  // Six bursts of 6 and 10-byte packets on random lanes, back to back, from a device that ignores our
  // credit. Beats that find the split queue full are dropped, and their packets come as empty cut
  // descriptors, while packets that find their descriptor region full get none, so one lane mixes both.
  // Any packet may arrive cut or not at all. Three slots take up to three packet ends a link cycle, one
  // more than the descriptor files write, so the run needs CRC_SLOTS = 3 to load the descriptor write
  // queues; at fewer slots it checks the same losses at a lower descriptor rate.
  task automatic test_past_credit();
    logic [31:0] packets;
    logic [31:0] cuts;
    logic [31:0] overflows;
    int sent;
    int saved;
    int lost_after;
    watchdog_edges = edge_num + 20000;
    cycles(200);
    sent = rx_stored_sent;
    dev_length_low = 6;
    dev_length_high = 10;
    for (int b = 0; b < 6; b++) begin
      dev_burst_left = 300 + below(301);
      while (dev_burst_left > 0 || wire_q.size() > 0) @(tick);
      cycles(200 + below(201));
    end
    sent = rx_stored_sent - sent;

    // Once the analyzer is quiet, the packets still waiting are lost.
    while (edge_num - desc_last_edge < 500) @(tick);
    lost_after = 0;
    for (int v = 0; v < LANES; v++)
      while (rx_expect[v].size() > 0 && rx_expect[v][0].lose_allowed) begin
        void'(rx_expect[v].pop_front());
        lost_after++;
      end
    rx_lost += lost_after;
    drain(2000);

    // Packet numbers of the stored packets follow each other without a gap.
    lossy_numbers.sort();
    foreach (lossy_numbers[k])
      if (k > 0 && lossy_numbers[k] != lossy_numbers[k - 1] + 1) begin
        fail($sformatf("packet numbers jump from %0d to %0d", lossy_numbers[k - 1], lossy_numbers[k]));
        break;
      end

    // RX_PACKETS counts the descriptors, and RX_CUT the cut ones and some of the lost ones: those that found
    // their descriptor region full, and not those beyond the 32 packets of dropped beats that wait.
    quiet_link_packets(saved);
    reg_read_ok(A_RX_OVERFLOW, overflows);
    reg_read_ok(A_RX_PACKETS, packets);
    reg_read_ok(A_RX_CUT, cuts);
    note($sformatf("past_credit at %0d slots: %0d packets sent, %0d descriptors (%0d cut), %0d lost, %0d beats dropped, RX_CUT %0d",
                   crc_slots, sent, desc_seen, desc_cut, rx_lost, overflows, cuts));
    if (packets != desc_seen) fail($sformatf("RX_PACKETS reads %0d for %0d descriptors", packets, desc_seen));
    if (cuts < desc_cut || cuts > desc_cut + rx_lost)
      fail($sformatf("RX_CUT reads %0d for %0d cut descriptors and %0d lost packets", cuts, desc_cut, rx_lost));
    if (desc_seen + rx_lost != sent) fail($sformatf("%0d descriptors and %0d lost for %0d packets", desc_seen, rx_lost, sent));
    if (overflows == 0) fail("no beat was dropped");
    dev_fc_period = saved;
  endtask

  // LANE AND ANALYZER BACK-PRESSURE
  // Each lane in turn gets a region of 256 rows that the device fills while the analyzer stalls, so
  // that more than half of its rows hold packets at once. Its credit must run out before anything is
  // lost, and the lane then goes back to its own region.
  task automatic test_big_region();
    watchdog_edges = edge_num + 60000;
    for (int v = 0; v < LANES; v++) begin
      lane_regions(v, 0, 256);
      dev_starved[v] = 1'b0;
      ana_mode = 2;
      traffic(8'(1 << v), 8'h00, 1026, 4122);
      while (!dev_starved[v] && edge_num < watchdog_edges - 5000) @(tick);
      if (!dev_starved[v]) fail($sformatf("lane %0d never ran out of credit in its region of 256 rows", v));
      cycles(200);
      ana_mode = 0;
      drain(5000);
      lane_regions(v, 32 * v, 32);
    end
  endtask

  task automatic test_backpressure();
    int seen_before[LANES];
    int total;
    watchdog_edges = 6000;
    set_refresh(64);

    // Lane 0 gets no credit from the device while the other lanes run.
    dev_grant[0] = 0;
    dev_fc_q.push_back(0);
    cycles(100);
    traffic(8'h00, 8'hFF, short_length, short_length);
    cycles(600);
    for (int v = 0; v < LANES; v++) seen_before[v] = tx_lane_seen[v];
    wait_window(0, 1000);
    expect_rates("lane 0 without credit", 1'b0, 1'b1);
    if (!gen_ready_low[0]) fail("gen_ready[0] never fell with lane 0 out of credit");
    total = 0;
    for (int v = 1; v < LANES; v++) total += tx_lane_seen[v] - seen_before[v];
    for (int v = 1; v < LANES; v++)
      if ((tx_lane_seen[v] - seen_before[v]) * 7 * 10 < total * 9)
        fail($sformatf("lane %0d sent %0d of %0d packets while lane 0 waited", v, tx_lane_seen[v] - seen_before[v],
                       total));
    if (tx_lane_seen[0] != 0) fail("lane 0 sent packets without credit");
    dev_grant[0] = 1024;
    dev_fc_q.push_back(0);
    gen_mode = 0;
    drain(2500);

    // Analyzer stall under receive traffic on every lane: the credits reach zero before anything is lost.
    for (int v = 0; v < LANES; v++) dev_starved[v] = 1'b0;
    traffic(8'hFF, 8'h00, short_length, short_length);
    cycles(200);
    ana_mode = 2;
    cycles(700);
    for (int v = 0; v < LANES; v++) if (!dev_starved[v]) fail($sformatf("lane %0d never ran out of credit", v));
    ana_mode = 0;
    cycles(200);
    drain(2000);
  endtask


  // RUN SELECTION
  initial begin
    string text;
    int seed;
    crc_tables();
    model_link_reset();
    foreach (txreq_history[k]) txreq_history[k] = 1'b0;
    for (int v = 0; v < LANES; v++) dev_grant[v] = 1024;
    // A run may name several parts, separated by commas, with a link reset between them.
    if ($value$plusargs("test=%0s", text)) test_name = text;
    begin
      int from;
      from = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          parts.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end
      end
    end
    test_name = parts[0];
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("burst_flush=%d", burst_flush)) ;
    rand_seed(seed + test_name.len() * 7919);
    power_up();
    foreach (parts[p]) begin
      test_name = parts[p];
      if (p > 0) relink(0);
      case (test_name)
        "workload": test_workload();
        "lanes": test_lanes();
        "stress": test_stress();
        "sync": test_sync();
        "sync_held": test_sync_held();
        "resets": begin
          test_reset_link();
          test_reset_reg();
        end
        "reset_outputs": test_reset_outputs();
        "registers": test_registers();
        "inject": test_inject();
        "take": test_take();
        "credit_2048": test_credit_2048();
        "send_queue": test_send_queue();
        "region_wrap": test_region_wrap();
        "region_move_tx": test_region_move_tx();
        "mixed_rate": test_mixed_rate();
        "mixed_receive": test_mixed_receive();
        "rx_rate_long": test_rx_rate_long();
        "capture": test_capture();
        "receive": test_receive();
        "credit_flush": test_credit_flush();
        "region_move_rx": test_region_move_rx();
        "overflow": test_overflow();
        "past_credit": test_past_credit();
        "lone": test_lone();
        "disable_bound": test_disable_bound();
        "mtu": test_mtu();
        "big_region": test_big_region();
        "backpressure": test_backpressure();
        default: fail($sformatf("unknown test %0s", test_name));
      endcase
    end
    note($sformatf("%0d register accesses took %0d link cycles on average", reg_accesses,
                   reg_accesses > 0 ? reg_access_cycles / reg_accesses : 0));
    if (errors == 0) begin
      $display("FIGURE cycles %0d", edge_num);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
