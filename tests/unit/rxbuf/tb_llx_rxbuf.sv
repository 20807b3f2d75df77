// Unit testbench of the receive buffer and the analyzer port.
module tb_llx_rxbuf;
  import llx_pkg::*;

  parameter int CRC_SLOTS = 2;
  localparam int SEGMENTS = CRC_SLOTS + 1;

  // SCENARIO
  int          scenario;
  int          seed_value;
  int          packet_target;
  int          lanes_used;
  bit          random_lanes;
  int          length_low;          // wire bytes
  int          length_high;
  int          long_percent;        // share of 4122-byte packets in a mixed run
  int          empty_percent;       // share of packets of lost beats, which come as one empty segment
  int          beat_every;          // 1: every cycle, 5: three beats in five, 0: random gaps
  int          stall_mode;          // 0 never, 1 one half cycle in twenty, 2 random, 3 long stalls, 4 to the end
  int          syncs;               // 0 none, 1 divider syncs at random, 2 one every SYNC_PERIOD cycles
  bit          full_rate;           // a beat on every cycle: the source must never wait
  bit          credit_model;
  int          end_spread;          // end records come 3 to 3 + end_spread cycles after the packet's last segment
  bit          allow_loss;          // cuts and drops by the buffer are expected
  bit          lone_packets;        // quiet lanes, one packet at a time
  int          reset_at;            // cycle of a reset in mid-traffic, 0: none
  bit          credit_frozen;       // the device keeps the credit of the first flow control packet
  int          lone_gap_low;        // idle link cycles between lone packets
  int          lone_gap_high;
  int          directed[$];         // wire lengths in turn, in place of random ones
  int          move_at;             // packets made before the regions are written again, 0: never
  int          deep_register;       // a staging register that bank 0 must write, -1: none
  logic [11:0] flush_cycles;
  logic [LANES-1:0][7:0] region_base;
  logic [LANES-1:0][8:0] region_rows;
  logic [LANES-1:0][7:0] desc_base;
  logic [LANES-1:0][8:0] desc_size;

  localparam int SYNC_PERIOD = 400;

  // Each slot count has its own shortest packet that runs at full rate.
  localparam int FULL_RATE_BYTES = (CRC_SLOTS == 1) ? 66 : 34;

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [31:0] granule_value(input int id, input int index);
    logic [31:0] mixed;
    mixed = 32'(id) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 15);
    return mixed * 32'hC2B2AE3D;
  endfunction

  initial begin
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 1;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    random_state = 32'(seed_value) * 32'h2545F491 + 32'd12345;
    packet_target = 6000;
    lanes_used = 8;
    random_lanes = 0;
    length_low = FULL_RATE_BYTES;
    length_high = FULL_RATE_BYTES;
    long_percent = 0;
    empty_percent = 0;
    beat_every = 1;
    stall_mode = 1;
    syncs = 0;
    full_rate = 0;
    credit_model = 1;
    end_spread = 2;
    allow_loss = 0;
    lone_packets = 0;
    reset_at = 0;
    credit_frozen = 0;
    lone_gap_low = -1;
    lone_gap_high = -1;
    move_at = 0;
    deep_register = -1;
    flush_cycles = 12'd64;
    for (int lane = 0; lane < LANES; lane++) begin
      region_base[lane] = 8'(32 * lane);
      region_rows[lane] = 9'd32;
      desc_base[lane] = 8'(32 * lane);
      desc_size[lane] = 9'd32;
    end
    case (scenario)
      1: begin lanes_used = 1; stall_mode = 0; end
      2: begin lanes_used = 1; end
      3: begin lanes_used = 2; end
      4: begin lanes_used = 2; random_lanes = 1; syncs = 1; end
      5: begin lanes_used = 8; end
      6: begin lanes_used = 8; random_lanes = 1; syncs = 1; end
      7: begin
        lanes_used = 1; length_low = 4122; length_high = 4122; stall_mode = 0; packet_target = 150;
        region_rows[0] = 9'd96; desc_size[0] = 9'd32;
      end
      8: begin
        lanes_used = 2; length_low = 4122; length_high = 4122; packet_target = 150; beat_every = 5;
        region_rows[0] = 9'd64; region_rows[1] = 9'd64; region_base[1] = 8'd64;
      end
      9: begin
        lanes_used = 8; random_lanes = 1; length_low = 4122; length_high = 4122; packet_target = 120;
        beat_every = 5; credit_model = 0; stall_mode = 0;
      end
      10: begin
        lanes_used = 8; random_lanes = 1; length_low = 26; length_high = 300; long_percent = 3;
        beat_every = 5; stall_mode = 2; syncs = 1; packet_target = 8000;
        // Odd descriptor region sizes, and regions that wrap around the end of both spaces
        for (int lane = 0; lane < LANES; lane++) begin
          desc_base[lane] = 8'(32 * lane + 12);
          desc_size[lane] = 9'(pick(9, 20));
        end
        desc_base[7] = 8'd244;
        desc_size[7] = 9'd23;
        region_base[0] = 8'd16;
        region_rows[0] = 9'd48;
        region_base[1] = 8'd64;
        region_rows[1] = 9'd64;
        region_base[2] = 8'd128;
        region_rows[2] = 9'd48;
        for (int lane = 3; lane < 7; lane++) begin
          region_base[lane] = 8'(176 + 16 * (lane - 3));
          region_rows[lane] = 9'd16;
        end
        region_base[7] = 8'd240;
        region_rows[7] = 9'd32;
      end
      11: begin
        lanes_used = 2; random_lanes = 1; length_low = 26; length_high = 400; credit_model = 0;
        stall_mode = 3; allow_loss = 1; packet_target = 3000;
        region_rows[0] = 9'd4; region_rows[1] = 9'd3; desc_size[1] = 9'd3;
      end
      12: begin
        lanes_used = 8; random_lanes = 1; length_low = 26; length_high = 200; lone_packets = 1;
        stall_mode = 0; packet_target = 300; flush_cycles = 12'd64;
      end
      13: begin
        lanes_used = 8; random_lanes = 1; length_low = 26; length_high = 200; lone_packets = 1;
        stall_mode = 0; packet_target = 200; flush_cycles = 12'd0;
      end
      14: begin
        lanes_used = 8; random_lanes = 1; length_low = 26; length_high = 300; stall_mode = 2;
        beat_every = 5; syncs = 1; packet_target = 6000; reset_at = 9000;
      end
      // Mixed lengths on random lanes at a beat every cycle use nearly all write slots; the
      // staging may run out of registers, and what it cuts must still add up.
      15: begin
        lanes_used = 8; random_lanes = 1; length_low = 26; length_high = 300; stall_mode = 2;
        syncs = 1; packet_target = 6000; allow_loss = 1;
      end
      // 66-byte packets at full rate on every slot count, with ana_ready low one clk_half cycle in
      // twenty and a divider sync every SYNC_PERIOD cycles
      16: begin lanes_used = 1; length_low = 66; length_high = 66; syncs = 2; full_rate = 1; end
      17: begin lanes_used = 2; random_lanes = 1; length_low = 66; length_high = 66; syncs = 2; full_rate = 1; end
      18: begin lanes_used = 8; length_low = 66; length_high = 66; syncs = 2; full_rate = 1; end
      19: begin lanes_used = 8; random_lanes = 1; length_low = 66; length_high = 66; syncs = 2; full_rate = 1; end
      // One-block packets far enough apart that the lane flushes after each, with the analyzer
      // stalled, within the credit of a two-row region
      20: begin
        lanes_used = 1; lone_packets = 1; lone_gap_low = 50; lone_gap_high = 90; stall_mode = 4;
        credit_frozen = 1; flush_cycles = 12'd20; packet_target = 4;
        directed = '{46, 30, 58, 50};
        region_base[0] = 8'd0; region_rows[0] = 9'd2;
        desc_size[0] = 9'd8;
      end
      // Regions written once the block is idle after traffic: all lanes move to new places
      21: begin
        lanes_used = 8; random_lanes = 1; length_low = 26; length_high = 300; stall_mode = 2;
        beat_every = 5; packet_target = 800; move_at = 150;
      end
      // Packets of lost beats among mixed traffic: each is stored empty, cut and numbered
      22: begin
        lanes_used = 8; random_lanes = 1; length_low = 26; length_high = 300; beat_every = 5;
        stall_mode = 2; syncs = 1; packet_target = 4000; empty_percent = 5;
      end
      // Mixed lengths from the shortest full-rate packet up on random lanes, with the analyzer
      // always ready: nothing may be cut, and the source never waits.
      23: begin lanes_used = 8; random_lanes = 1; length_high = 400; stall_mode = 0; full_rate = 1; end
      // 66 to 1026-byte packets on random lanes at a beat every cycle, the analyzer always ready. Lanes
      // flush between packets, and the partial half-words take more write slots than odd cycles give.
      24: begin
        lanes_used = 8; random_lanes = 1; length_low = 66; length_high = 1026; stall_mode = 0;
        packet_target = 3000;
      end
      // The same with ana_ready low at random and divider syncs, so that transfers wait to be issued
      // again while the read side gives way to the writes
      25: begin
        lanes_used = 8; random_lanes = 1; length_low = 66; length_high = 1026; stall_mode = 2; syncs = 1;
        packet_target = 3000;
      end
      // 6 and 10-byte packets on random lanes at a beat every cycle from a source that ignores the
      // credit, with packets of lost beats among them: lanes mix cut empty packets with packets that
      // find their descriptor region full.
      26: begin
        lanes_used = 8; random_lanes = 1; length_low = 6; length_high = 10; credit_model = 0; stall_mode = 0;
        allow_loss = 1; empty_percent = 20; packet_target = 6000;
      end
      // Scenario 25 at the smallest flush time, where lanes flush after nearly every packet and fill the
      // write slots, so that the read side often gives way with a transfer to issue again
      27: begin
        lanes_used = 8; random_lanes = 1; length_low = 66; length_high = 1026; stall_mode = 2; syncs = 1;
        packet_target = 3000; flush_cycles = 12'd2;
      end
      // 70 to 78-byte packets, a full half-word and one to three granules each, on random lanes at a beat
      // every cycle with the smallest legal flush time, so that lanes flush between packets and beats
      // allocate two registers while the reads still take the even cycles. The pool runs down to 4 free and
      // register 19 is allocated, in about one run in a hundred of this traffic. The traffic seed, 364, is one
      // of two in 321 tried whose run has bank 0 write register 19 at every slot count.
      28: begin
        lanes_used = 8; random_lanes = 1; length_low = 70; length_high = 78; stall_mode = 2; flush_cycles = 12'd2;
        random_state = 32'(364) * 32'h2545F491 + 32'd12345;
        deep_register = 19;
      end
      default: begin
        $display("FAIL unknown scenario %0d", scenario);
        $finish;
      end
    endcase
    if (lone_gap_low < 0) begin
      lone_gap_low = int'(flush_cycles) + 150;
      lone_gap_high = lone_gap_low;
    end
    lone_gap = lone_gap_low;
  end

  // CLOCKS
  // The phase counter and the clk_half gate as the clocks unit makes them; a sync sets the
  // phase of the next cycle to 1.
  logic       clk_link = 1'b0;
  logic [1:0] phase = 2'd0;
  logic [1:0] phase_next;
  logic       sync_now = 1'b0;
  logic       half_enable = 1'b1;
  logic       half_clock;
  longint     cycle = 0;

  always #5 clk_link = ~clk_link;

  assign phase_next = sync_now ? 2'd1 : phase + 2'd1;
  assign half_clock = clk_link & half_enable;

  always @(negedge clk_link) begin
    half_enable <= ~phase_next[0];
  end

  always @(posedge clk_link) begin
    phase <= phase_next;
    cycle <= cycle + 1;
    case (syncs)
      1: sync_now <= next_random() % SYNC_PERIOD == 0;
      2: sync_now <= cycle % SYNC_PERIOD == SYNC_PERIOD - 1;
      default: sync_now <= 1'b0;
    endcase
  end

  // RESETS
  logic link_reset = 1'b1;
  logic half_reset;
  bit   in_reset = 1'b1;

  always @(posedge clk_link) begin
    if (cycle == 8 || (reset_at != 0 && cycle == longint'(reset_at) + 12)) begin
      link_reset <= 1'b0;
    end else if (reset_at != 0 && cycle == longint'(reset_at)) begin
      link_reset <= 1'b1;
    end
  end

  // Both resets are asserted together, asynchronously, and released each on its own clock.
  logic half_release = 1'b1;

  always @(posedge half_clock) begin
    half_release <= link_reset;
  end

  assign half_reset = link_reset | half_release;

  // DEVICE UNDER TEST
  logic                        beat_valid;
  logic [511:0]                beat_data;
  logic [SEGMENTS-1:0]         seg_valid;
  logic [SEGMENTS-1:0][2:0]    seg_lane;
  logic [SEGMENTS-1:0][3:0]    seg_first;
  logic [SEGMENTS-1:0][3:0]    seg_last;
  logic [SEGMENTS-1:0]         seg_sop;
  logic [SEGMENTS-1:0]         seg_eop;
  logic [SEGMENTS-1:0]         seg_empty;
  logic [CRC_SLOTS-1:0]        end_valid;
  logic [CRC_SLOTS-1:0][2:0]   end_lane;
  logic [CRC_SLOTS-1:0][3:0]   end_status;
  logic [CRC_SLOTS-1:0][15:0]  end_vcrc;
  logic [CRC_SLOTS-1:0][10:0]  end_granules;
  logic [LANES-1:0][9:0]       free_blocks;
  logic [LANES-1:0][8:0]       free_desc;
  logic                        stream_valid;
  logic                        stream_ready;
  logic                        stream_word_valid;
  logic [2:0]                  stream_lane;
  logic [1023:0]               stream_data;
  logic [3:0]                  stream_desc_valid;
  logic [255:0]                stream_desc;
  logic [3:0][3:0]             stat;
  logic                        ana_valid;
  logic                        ana_word_valid;
  logic [2:0]                  ana_lane;
  logic [1023:0]               ana_data;
  logic [3:0]                  ana_desc_valid;
  logic [255:0]                ana_desc;
  logic                        ana_ready = 1'b1;

  llx_rxbuf #(.CRC_SLOTS(CRC_SLOTS)) u_rxbuf (
    .link_clock      (clk_link),
    .link_reset      (link_reset),
    .half_clock      (half_clock),
    .half_reset      (half_reset),
    .link_phase      (phase),
    .cfg_region_base (region_base),
    .cfg_region_rows (region_rows),
    .cfg_desc_base   (desc_base),
    .cfg_desc_size   (desc_size),
    .cfg_flush       (flush_cycles),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .seg_valid       (seg_valid),
    .seg_lane        (seg_lane),
    .seg_first       (seg_first),
    .seg_last        (seg_last),
    .seg_sop         (seg_sop),
    .seg_eop         (seg_eop),
    .seg_empty       (seg_empty),
    .end_valid       (end_valid),
    .end_lane        (end_lane),
    .end_status      (end_status),
    .end_vcrc        (end_vcrc),
    .end_granules    (end_granules),
    .free_blocks     (free_blocks),
    .free_desc       (free_desc),
    .out_valid       (stream_valid),
    .out_ready       (stream_ready),
    .out_word_valid  (stream_word_valid),
    .out_lane        (stream_lane),
    .out_data        (stream_data),
    .out_desc_valid  (stream_desc_valid),
    .out_desc        (stream_desc),
    .stat            (stat)
  );

  llx_ana_if u_ana (
    .clk            (half_clock),
    .rst            (half_reset),
    .in_valid       (stream_valid),
    .in_ready       (stream_ready),
    .in_word_valid  (stream_word_valid),
    .in_lane        (stream_lane),
    .in_data        (stream_data),
    .in_desc_valid  (stream_desc_valid),
    .in_desc        (stream_desc),
    .ana_valid      (ana_valid),
    .ana_word_valid (ana_word_valid),
    .ana_lane       (ana_lane),
    .ana_data       (ana_data),
    .ana_desc_valid (ana_desc_valid),
    .ana_desc       (ana_desc),
    .ana_ready      (ana_ready)
  );

  // PACKETS
  int      packet_lane[$];
  int      packet_granules[$];
  bit      packet_empty[$];
  int      packet_status[$];
  int      packet_vcrc[$];
  longint  packet_start_cycle[$];
  longint  packet_end_cycle[$];
  int      packet_previous[$];      // the lane's packet before, -1 for its first
  longint  packet_word_cycle[$];
  longint  packet_desc_cycle[$];
  int      packet_number_seen[$];

  int      expected[LANES][$];
  int      errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // SOURCE
  // A stream of stored granules as the receive path gives them: each packet's stored granules,
  // then the granule of its VCRC and end symbol, which is not stored.
  typedef struct packed {
    int id;         // -1: no packet
    int index;
  } slot_t;

  slot_t   slots[$];
  int      made = 0;
  int      rotation = 0;
  longint  sent_blocks[LANES];
  longint  sent_packets[LANES];
  longint  credited_blocks[LANES];
  longint  credited_packets[LANES];
  longint  credit_waits = 0;
  longint  starved = 0;
  longint  last_lone_end = 0;
  int      lone_lane = 0;
  int      lane_last_made[LANES] = '{default: -1};
  int      lone_gap;
  int      frozen_blocks[LANES];
  int      frozen_desc[LANES];
  bit      moved = 0;
  longint  moved_cycle = 0;

  // Traffic stops for the write, and goes on once the register access would have ended.
  function automatic bit moving();
    return move_at != 0 && made >= move_at && (!moved || cycle < moved_cycle + 100);
  endfunction

  always @(posedge clk_link) begin
    if (cycle == 20) begin
      for (int lane = 0; lane < LANES; lane++) begin
        frozen_blocks[lane] = int'(free_blocks[lane]);
        frozen_desc[lane] = int'(free_desc[lane]);
      end
    end
  end

  typedef struct packed {
    longint due;
    int     lane;
    int     blocks;
  } credit_t;
  credit_t credit_queue[$];

  function automatic int wire_length();
    int length;
    if (directed.size() != 0) begin
      return directed[made % directed.size()];
    end
    if (long_percent != 0 && pick(1, 100) <= long_percent) begin
      return 4122;
    end
    length = pick(length_low, length_high);
    return length - ((length - 2) % 4);
  endfunction

  function automatic bit lane_has_credit(input int lane, input int blocks);
    longint limit_blocks;
    longint limit_packets;
    if (!credit_model) return 1'b1;
    limit_blocks = credited_blocks[lane] + longint'(free_blocks[lane]);
    limit_packets = credited_packets[lane] + longint'(free_desc[lane]);
    if (credit_frozen) begin
      limit_blocks = longint'(frozen_blocks[lane]);
      limit_packets = longint'(frozen_desc[lane]);
    end
    return (sent_blocks[lane] + longint'(blocks) <= limit_blocks) && (sent_packets[lane] + 1 <= limit_packets);
  endfunction

  task automatic make_packet();
    int lane;
    int length;
    int blocks;
    int id;
    int status;
    bit empty;
    length = wire_length();
    empty = empty_percent != 0 && pick(1, 100) <= empty_percent;
    blocks = empty ? 1 : (length + 63) / 64;
    if (lone_packets) begin
      if (cycle < last_lone_end + longint'(lone_gap) || slots.size() != 0) return;
      lane = pick(0, lanes_used - 1);
    end else if (random_lanes) begin
      lane = pick(0, lanes_used - 1);
    end else begin
      lane = rotation % lanes_used;
    end
    if (!lane_has_credit(lane, blocks)) begin
      credit_waits++;
      return;
    end
    rotation++;
    id = made;
    made++;
    if (lone_gap_high != lone_gap_low) lone_gap = pick(lone_gap_low, lone_gap_high);
    status = 0;
    status[0] = (pick(1, 20) != 1);
    status[1] = (pick(1, 20) != 1);
    status[2] = (pick(1, 40) == 1);
    status[3] = (pick(1, 40) == 1);
    status[2] = status[2] | empty;
    packet_lane.push_back(lane);
    packet_granules.push_back(empty ? 1 : (length - 2) / 4);
    packet_empty.push_back(empty);
    packet_status.push_back(status);
    packet_vcrc.push_back(int'(next_random() & 32'hFFFF));
    packet_start_cycle.push_back(0);
    packet_end_cycle.push_back(0);
    packet_previous.push_back(lane_last_made[lane]);
    lane_last_made[lane] = id;
    packet_word_cycle.push_back(0);
    packet_desc_cycle.push_back(0);
    packet_number_seen.push_back(-1);
    expected[lane].push_back(id);
    sent_blocks[lane] += longint'(blocks);
    sent_packets[lane] += 1;
    for (int j = 0; j < packet_granules[id]; j++) begin
      slots.push_back('{id, j});
    end
    slots.push_back('{-1, 0});
  endtask

  // End records, in packet order, at most CRC_SLOTS a cycle
  typedef struct packed {
    longint due;
    int     id;
  } pending_end_t;
  pending_end_t ends[$];

  always @(posedge clk_link) begin
    logic                        next_beat_valid;
    logic [511:0]                next_data;
    logic [SEGMENTS-1:0]         next_valid;
    logic [SEGMENTS-1:0][2:0]    next_lane;
    logic [SEGMENTS-1:0][3:0]    next_first;
    logic [SEGMENTS-1:0][3:0]    next_last;
    logic [SEGMENTS-1:0]         next_sop;
    logic [SEGMENTS-1:0]         next_eop;
    logic [SEGMENTS-1:0]         next_empty;
    logic [CRC_SLOTS-1:0]        next_end_valid;
    logic [CRC_SLOTS-1:0][2:0]   next_end_lane;
    logic [CRC_SLOTS-1:0][3:0]   next_end_status;
    logic [CRC_SLOTS-1:0][15:0]  next_end_vcrc;
    logic [CRC_SLOTS-1:0][10:0]  next_end_granules;
    int                          segment;
    int                          finished;
    int                          current_id;
    bit                          offered;

    // Credits of packets that ended a few cycles ago are visible in the free counts.
    while (credit_queue.size() != 0 && credit_queue[0].due <= cycle) begin
      credited_blocks[credit_queue[0].lane] += longint'(credit_queue[0].blocks);
      credited_packets[credit_queue[0].lane] += 1;
      void'(credit_queue.pop_front());
    end

    // Regions written again once every packet has reached the analyzer and the space is back
    if (!in_reset && moving() && !moved && slots.size() == 0 && ends.size() == 0) begin
      bit idle;
      idle = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0] entries;
        entries = (desc_size[lane] > 9'd1) ? {desc_size[lane][8:1], 1'b0} : desc_size[lane];
        if (expected[lane].size() != 0 || free_blocks[lane] != {region_rows[lane], 1'b0}
            || free_desc[lane] != entries) idle = 1'b0;
      end
      if (idle) begin
        int row;
        int entry;
        row = 7;
        entry = 5;
        for (int lane = 0; lane < LANES; lane++) begin
          region_rows[lane] = 9'(pick(8, 28));
          region_base[lane] = 8'(row);
          row += int'(region_rows[lane]);
          desc_size[lane] = 9'(pick(8, 28));
          desc_base[lane] = 8'(entry);
          entry += int'(desc_size[lane]);
        end
        moved = 1'b1;
        moved_cycle = cycle;
        $display("regions written after %0d packets at cycle %0d", made, cycle);
      end
    end

    if (!in_reset) begin
      while (slots.size() < 48 && made < packet_target && !moving()) begin
        int count_before;
        count_before = made;
        make_packet();
        if (made == count_before) break;
      end
      // Cycles with less than a full beat to offer, of which a full-rate run may have none
      if (made < packet_target && slots.size() < 16) begin
        starved++;
      end
    end

    case (beat_every)
      1: offered = 1'b1;
      5: offered = (cycle % 5) < 3;
      default: offered = pick(1, 10) <= 8;
    endcase
    offered = offered && !in_reset && slots.size() != 0;

    next_beat_valid = 1'b0;
    next_data = '0;
    next_valid = '0;
    next_lane = '0;
    next_first = '0;
    next_last = '0;
    next_sop = '0;
    next_eop = '0;
    next_empty = '0;
    for (int g = 0; g < 16; g++) begin
      next_data[32*g +: 32] = next_random();
    end
    if (offered) begin
      next_beat_valid = 1'b1;
      segment = -1;
      finished = 0;
      current_id = -1;
      for (int g = 0; g < 16 && slots.size() != 0; g++) begin
        slot_t slot;
        slot = slots[0];
        if (slot.id >= 0 && slot.index == packet_granules[slot.id] - 1 && finished == CRC_SLOTS) break;
        void'(slots.pop_front());
        if (slot.id < 0) begin
          current_id = -1;
          continue;
        end
        next_data[32*g +: 32] = (slot.index == 0) ? {3'(packet_lane[slot.id]), 29'(slot.id)}
                                                  : granule_value(slot.id, slot.index);
        if (slot.id != current_id) begin
          segment++;
          current_id = slot.id;
          next_valid[segment] = 1'b1;
          next_lane[segment] = 3'(packet_lane[slot.id]);
          next_first[segment] = 4'(g);
          next_sop[segment] = slot.index == 0;
          next_empty[segment] = packet_empty[slot.id];
        end
        next_last[segment] = 4'(g);
        if (slot.index == 0) begin
          packet_start_cycle[slot.id] = cycle + 1;
        end
        if (slot.index == packet_granules[slot.id] - 1) begin
          int blocks;
          next_eop[segment] = 1'b1;
          finished++;
          packet_end_cycle[slot.id] = cycle + 1;
          ends.push_back('{cycle + 4 + longint'(pick(0, end_spread)), slot.id});
          blocks = (packet_granules[slot.id] * 4 + 2 + 63) / 64;
          credit_queue.push_back('{cycle + 6, packet_lane[slot.id], blocks});
          last_lone_end = cycle;
        end
      end
    end

    next_end_valid = '0;
    next_end_lane = '0;
    next_end_status = '0;
    next_end_vcrc = '0;
    next_end_granules = '0;
    for (int i = 0; i < CRC_SLOTS; i++) begin
      if (ends.size() != 0 && ends[0].due <= cycle + 1) begin
        int id;
        id = ends.pop_front().id;
        next_end_valid[i] = 1'b1;
        next_end_lane[i] = 3'(packet_lane[id]);
        next_end_status[i] = 4'(packet_status[id]);
        next_end_vcrc[i] = 16'(packet_vcrc[id]);
        next_end_granules[i] = 11'(packet_granules[id]);
      end
    end

    beat_valid <= next_beat_valid;
    beat_data <= next_data;
    seg_valid <= next_valid;
    seg_lane <= next_lane;
    seg_first <= next_first;
    seg_last <= next_last;
    seg_sop <= next_sop;
    seg_eop <= next_eop;
    seg_empty <= next_empty;
    end_valid <= next_end_valid;
    end_lane <= next_end_lane;
    end_status <= next_end_status;
    end_vcrc <= next_end_vcrc;
    end_granules <= next_end_granules;
  end

  // A reset in mid-traffic loses what is in flight; the source starts again from empty.
  always @(posedge clk_link) begin
    if (reset_at != 0 && cycle == longint'(reset_at)) begin
      in_reset = 1'b1;
      slots.delete();
      ends.delete();
      credit_queue.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        expected[lane].delete();
        sent_blocks[lane] = 0;
        sent_packets[lane] = 0;
        credited_blocks[lane] = 0;
        credited_packets[lane] = 0;
      end
    end
    if (cycle == 8 || (reset_at != 0 && cycle == longint'(reset_at) + 16)) begin
      in_reset = 1'b0;
    end
  end

  // ANALYZER
  logic [31:0] lane_stream[LANES][$];
  longint      lane_word_cycle[LANES][$];
  longint      lane_base[LANES];
  longint      lane_position[LANES];
  int          numbers[$];
  int          number_ids[$];
  longint      transfers = 0;
  longint      words = 0;
  longint      stalls = 0;
  longint      lost = 0;
  int          stall_left = 0;
  longint      stat_total[4];
  longint      desc_total = 0;
  longint      bad_icrc_total = 0;
  longint      bad_vcrc_total = 0;
  longint      cut_total = 0;

  always @(posedge half_clock) begin
    bit next_ready;
    case (stall_mode)
      0: next_ready = 1'b1;
      4: next_ready = made >= packet_target && slots.size() == 0 && cycle > last_lone_end + 300;
      1: next_ready = (cycle / 2) % 20 != 19;
      2: next_ready = pick(1, 20) != 1;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          next_ready = 1'b0;
        end else begin
          next_ready = 1'b1;
          if (pick(1, 300) == 1) stall_left = pick(50, 1500);
        end
      end
    endcase
    if (ana_valid && !ana_ready) stalls++;
    if (!in_reset && ana_valid && ana_ready) receive();
    ana_ready <= next_ready;
  end

  // Resets act at the clock edge, so ana_valid is low from the first clk_half edge in reset.
  logic half_reset_seen = 1'b1;

  always @(posedge half_clock) begin
    if (half_reset_seen && half_reset && ana_valid && cycle > 10) begin
      fail("ana_valid during reset");
    end
    half_reset_seen <= half_reset;
  end

  task automatic receive();
    transfers++;
    if (ana_word_valid) begin
      int lane;
      lane = int'(ana_lane);
      words++;
      for (int g = 0; g < 32; g++) begin
        lane_stream[lane].push_back(ana_data[32*g +: 32]);
      end
      lane_word_cycle[lane].push_back(cycle);
    end
    if (!(ana_desc_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
      fail("descriptor slots not filled from slot 0");
    end
    for (int i = 0; i < 4; i++) begin
      if (ana_desc_valid[i]) begin
        descriptor(ana_desc[64*i +: 64]);
      end
    end
  endtask

  task automatic descriptor(input logic [63:0] desc);
    int    lane;
    int    length;
    bit    new_word;
    int    id;
    int    status;
    bit    cut;
    longint start;
    bit    partial;
    lane = int'(desc[2:0]);
    new_word = desc[3];
    length = int'(desc[14:4]);
    cut = desc[18];
    desc_total++;
    bad_icrc_total += !desc[16];
    bad_vcrc_total += !desc[17];
    cut_total += cut;
    if (desc[15] || desc[23:20] != 4'd0) fail("reserved descriptor bits set");
    start = lane_position[lane];
    partial = (start % 32) != 0;
    if (new_word && (start % 32) != 0) start = start + 32 - (start % 32);
    if (start + longint'(length) > lane_base[lane] + longint'(lane_stream[lane].size())) begin
      fail($sformatf("lane %0d descriptor before the word that holds its last byte", lane));
      return;
    end
    while (lane_base[lane] < start) begin
      void'(lane_stream[lane].pop_front());
      lane_base[lane]++;
    end
    // Which packet: the tag in its first granule, or the next one for a packet cut to nothing
    if (length > 0) begin
      logic [31:0] tag;
      tag = lane_stream[lane][0];
      id = int'(tag[28:0]);
      while (expected[lane].size() != 0 && expected[lane][0] != id) begin
        if (!allow_loss) fail($sformatf("lane %0d packet %0d lost", lane, expected[lane][0]));
        lost++;
        void'(expected[lane].pop_front());
      end
      if (expected[lane].size() == 0) begin
        fail($sformatf("lane %0d descriptor of unknown packet %0d", lane, id));
        return;
      end
    end else begin
      // A packet cut to nothing carries no tag; its received VCRC and status tell it from the
      // packets before it that were dropped whole.
      while (expected[lane].size() != 0
             && (desc[39:24] != 16'(packet_vcrc[expected[lane][0]])
                 || desc[19:16] != ((4'(packet_status[expected[lane][0]]) & 4'b1011) | {1'b0, cut, 2'b00}))) begin
        if (!allow_loss) fail($sformatf("lane %0d packet %0d lost", lane, expected[lane][0]));
        lost++;
        void'(expected[lane].pop_front());
      end
      if (expected[lane].size() == 0) begin
        fail($sformatf("lane %0d descriptor without a packet", lane));
        return;
      end
      id = expected[lane][0];
    end
    void'(expected[lane].pop_front());
    status = packet_status[id];
    // A lane flushes its partial word only after flush_cycles idle cycles.
    if (new_word && partial && flush_cycles != 0 && packet_previous[id] >= 0
        && packet_start_cycle[id] - packet_end_cycle[packet_previous[id]] < longint'(flush_cycles))
      fail($sformatf("packet %0d starts a new word %0d cycles after the lane's last packet", id,
                     packet_start_cycle[id] - packet_end_cycle[packet_previous[id]]));
    if (packet_empty[id] && length != 0) fail($sformatf("packet %0d of a lost beat has %0d granules", id, length));
    if (!cut && length != packet_granules[id]) fail($sformatf("packet %0d length %0d of %0d", id, length, packet_granules[id]));
    if (cut && !status[2] && !allow_loss) fail($sformatf("packet %0d cut by the buffer", id));
    if (cut && !status[2] && length >= packet_granules[id]) fail($sformatf("packet %0d cut but whole", id));
    if (status[2] && !cut) fail($sformatf("packet %0d cut flag lost", id));
    if (desc[16] != status[0] || desc[17] != status[1] || desc[19] != status[3])
      fail($sformatf("packet %0d status", id));
    if (desc[39:24] != 16'(packet_vcrc[id])) fail($sformatf("packet %0d VCRC", id));
    for (int j = 0; j < length; j++) begin
      logic [31:0] want;
      want = (j == 0) ? {3'(lane), 29'(id)} : granule_value(id, j);
      if (lane_stream[lane][j] != want) begin
        fail($sformatf("packet %0d granule %0d is %08x, not %08x", id, j, lane_stream[lane][j], want));
        break;
      end
    end
    for (int j = 0; j < length; j++) begin
      void'(lane_stream[lane].pop_front());
    end
    lane_base[lane] += longint'(length);
    lane_position[lane] = start + longint'(length);
    packet_desc_cycle[id] = cycle;
    if (length > 0) begin
      packet_word_cycle[id] = lane_word_cycle[lane][(start + length - 1) / 32];
    end
    numbers.push_back(int'(desc[63:40]));
    number_ids.push_back(id);
  endtask

  always @(posedge clk_link) begin
    if (!in_reset) begin
      for (int i = 0; i < 4; i++) begin
        stat_total[i] += longint'(stat[i]);
      end
    end
  end

  // A reset in mid-traffic: the analyzer forgets its streams with the buffer.
  always @(posedge clk_link) begin
    if (reset_at != 0 && cycle == longint'(reset_at)) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_stream[lane].delete();
        lane_word_cycle[lane].delete();
        lane_base[lane] = 0;
        lane_position[lane] = 0;
      end
      numbers.delete();
      number_ids.delete();
      for (int i = 0; i < 4; i++) stat_total[i] = 0;
      desc_total = 0;
      bad_icrc_total = 0;
      bad_vcrc_total = 0;
      cut_total = 0;
      lost = 0;
    end
  end

  // STAGING REGISTERS
  // A register is allocated only when free and written to the buffer only when allocated.
  bit register_busy[u_rxbuf.POOL];

  always @(posedge clk_link) begin
    if (link_reset) begin
      for (int r = 0; r < u_rxbuf.POOL; r++) register_busy[r] = 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (u_rxbuf.u_stage.pop[b]) begin
          if (!register_busy[u_rxbuf.u_stage.head[b]]) fail($sformatf("register %0d written but not allocated",
                                                                        u_rxbuf.u_stage.head[b]));
          register_busy[u_rxbuf.u_stage.head[b]] = 1'b0;
        end
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        if (u_rxbuf.u_stage.b_alloc[k]) begin
          if (register_busy[u_rxbuf.u_stage.b_pick[k]]) fail($sformatf("register %0d allocated twice",
                                                                      u_rxbuf.u_stage.b_pick[k]));
          register_busy[u_rxbuf.u_stage.b_pick[k]] = 1'b1;
        end
      end
    end
  end

  // MEMORY SLOTS
  // A row is read only in a read slot. An even cycle may write instead, even with a transfer that
  // waits to be issued again.
  longint even_writes = 0;
  longint even_write_replays = 0;

  always @(posedge clk_link) begin
    if (!link_reset) begin
      if (u_rxbuf.row_read && !u_rxbuf.read_slot) fail("row read in a write slot");
      if (u_rxbuf.even_cycle && !u_rxbuf.read_slot) begin
        even_writes++;
        if (u_rxbuf.u_read.pending && !u_rxbuf.u_read.captured) even_write_replays++;
      end
    end
  end

  // STAGING OCCUPANCY
  int pool_low = 99;
  int pool_top = -1;                 // highest register ever allocated
  longint deep_writes = 0;           // bank 0 writes of deep_register
  longint pool_refusals = 0;
  int rows_peak = 0;
  int entries_peak = 0;
  int desc_queue_peak = 0;

  always @(posedge clk_link) begin
    if (!link_reset) begin
      int free_now;
      free_now = int'(u_rxbuf.u_stage.free_count) - int'(u_rxbuf.u_stage.b_alloc_count);
      if (free_now < pool_low) pool_low = free_now;
      if (beat_valid && !u_rxbuf.u_stage.pool_ok) pool_refusals++;
      if (u_rxbuf.u_stage.pop[0] && int'(u_rxbuf.u_stage.head[0]) == deep_register) deep_writes++;
      for (int k = 0; k < SEGMENTS; k++) begin
        if (u_rxbuf.u_stage.b_alloc[k] && int'(u_rxbuf.u_stage.b_pick[k]) > pool_top) begin
          pool_top = int'(u_rxbuf.u_stage.b_pick[k]);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int rows_in_use;
        int entries_in_use;
        rows_in_use = int'(region_rows[lane]) - int'(free_blocks[lane]) / 2;
        entries_in_use = int'(desc_size[lane]) - int'(free_desc[lane]);
        if (rows_in_use > rows_peak) rows_peak = rows_in_use;
        if (entries_in_use > entries_peak) entries_peak = entries_in_use;
      end
    end
  end

  // Descriptors wait in a queue per file only with more than one CRC slot.
  if (CRC_SLOTS > 1) begin : g_queue_peak
    always @(posedge clk_link) begin
      if (!link_reset) begin
        if (int'(u_rxbuf.g_queued.u_desc_queue.g_file[0].count) > desc_queue_peak) begin
          desc_queue_peak = int'(u_rxbuf.g_queued.u_desc_queue.g_file[0].count);
        end
        if (int'(u_rxbuf.g_queued.u_desc_queue.g_file[1].count) > desc_queue_peak) begin
          desc_queue_peak = int'(u_rxbuf.g_queued.u_desc_queue.g_file[1].count);
        end
      end
    end
  end

  // END OF RUN
  initial begin
    longint quiet;
    longint lone_data_max;
    longint lone_desc_max;
    quiet = 0;
    wait (cycle > 20);
    while (quiet < 3000 && cycle < 4000000) begin
      @(posedge clk_link);
      if (made >= packet_target && slots.size() == 0 && !ana_valid && !stream_valid) quiet++;
      else quiet = 0;
    end

    // Packet numbers follow packet order over the stored packets
    for (int i = 0; i < number_ids.size(); i++) begin
      for (int j = i + 1; j < number_ids.size() && j < i + 64; j++) begin
        if ((number_ids[j] < number_ids[i]) != (numbers[j] < numbers[i])) begin
          fail($sformatf("packet numbers out of order: %0d/%0d and %0d/%0d", number_ids[i], numbers[i],
                         number_ids[j], numbers[j]));
          break;
        end
      end
    end
    begin
      int sorted[$];
      sorted = numbers;
      sorted.sort();
      for (int i = 0; i < sorted.size(); i++) begin
        if (sorted[i] != i) begin
          fail($sformatf("packet numbers not consecutive at %0d", i));
          break;
        end
      end
    end

    // Packets lost at the end of a lane show no later descriptor; the cut count accounts for them.
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] entries;
      entries = (desc_size[lane] > 9'd1) ? {desc_size[lane][8:1], 1'b0} : desc_size[lane];
      if (expected[lane].size() != 0 && allow_loss) begin
        lost += longint'(expected[lane].size());
      end else if (expected[lane].size() != 0) begin
        fail($sformatf("lane %0d: %0d packets never reached the analyzer (first %0d)", lane,
                       expected[lane].size(), expected[lane][0]));
      end
      if (free_blocks[lane] != {region_rows[lane], 1'b0} || free_desc[lane] != entries) begin
        fail($sformatf("lane %0d: space not returned, %0d blocks and %0d entries free", lane,
                       free_blocks[lane], free_desc[lane]));
      end
    end

    if (stat_total[STAT_RX_PACKETS] != desc_total) fail("RX_PACKETS does not match the descriptors");
    if (stat_total[STAT_RX_BAD_ICRC] != bad_icrc_total) fail("RX_BAD_ICRC does not match");
    if (stat_total[STAT_RX_BAD_VCRC] != bad_vcrc_total) fail("RX_BAD_VCRC does not match");
    if (stat_total[STAT_RX_CUT] != cut_total + lost) fail("RX_CUT does not match cuts and lost packets");

    lone_data_max = 0;
    lone_desc_max = 0;
    if (lone_packets) begin
      for (int id = 0; id < made; id++) begin
        if (packet_desc_cycle[id] != 0) begin
          lone_desc_max = (packet_desc_cycle[id] - packet_end_cycle[id] > lone_desc_max)
                        ? packet_desc_cycle[id] - packet_end_cycle[id] : lone_desc_max;
          lone_data_max = (packet_word_cycle[id] - packet_end_cycle[id] > lone_data_max)
                        ? packet_word_cycle[id] - packet_end_cycle[id] : lone_data_max;
        end
      end
    end

    $display("scenario %0d: %0d packets made, %0d descriptors, %0d transfers (%0d words), %0d stalled",
             scenario, made, desc_total, transfers, words, stalls);
    $display("  lost %0d, cut %0d, credit waits %0d, pool low %0d of %0d, pool refusals %0d, highest register %0d",
             lost, cut_total, credit_waits, pool_low, int'(u_rxbuf.POOL), pool_refusals, pool_top);
    $display("  peak per lane: %0d rows and %0d descriptor entries in use; descriptor write queue peak %0d",
             rows_peak, entries_peak, desc_queue_peak);
    $display("  write slots in even cycles %0d, %0d of them with a transfer to issue again",
             even_writes, even_write_replays);
    if (deep_register >= 0) begin
      $display("  register %0d written by bank 0 %0d times", deep_register, deep_writes);
      if (deep_writes == 0) fail($sformatf("register %0d never written by bank 0", deep_register));
    end
    if (beat_every == 1 && !full_rate && !lone_packets) begin
      $display("  source: %0d cycles with less than a full beat to offer", starved);
    end
    if (full_rate) begin
      $display("  full rate: %0d cycles with less than a full beat to offer", starved);
      if (starved != 0) fail("the source waited for credit in a full-rate run");
    end
    if (lone_packets) begin
      $display("  lone packet: last word %0d and descriptor %0d link cycles after its last segment (flush %0d)",
               lone_data_max, lone_desc_max, flush_cycles);
    end
    if (errors == 0) begin
      $display("PASS scenario %0d", scenario);
      $finish;
    end else begin
      $display("FAIL scenario %0d: %0d errors", scenario, errors);
      $fatal(1, "scenario %0d failed", scenario);
    end
  end

endmodule
