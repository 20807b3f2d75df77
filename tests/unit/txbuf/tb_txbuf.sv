// Unit testbench of the generator port and the transmit buffer against a behavioural generator and transmit path.
`timescale 1ns / 1ps

module tb_txbuf;

  import llx_pkg::*;

  parameter int CRC_SLOTS = 1;

  // With two or three CRC slots a take shows three packets and ends two.
  localparam int WINDOWS = (CRC_SLOTS == 1) ? 2 : 3;
  localparam int TAKE_ENDS = (CRC_SLOTS == 1) ? 1 : 2;

  // SETTINGS
  int seed = 1;
  int cycles = 20000;
  int warm = 1000;
  int lanes_used = 8;
  int length_min = 7;
  int length_max = 7;
  int long_percent = 0;  // share of packets of length_long
  int length_long = 1029;
  int new_word_percent = 0;
  int drop_percent = 0;
  int desc_mode = 0;  // 0 after the data, 1 ahead of it, 2 either
  int fc_percent = 0;  // beats that begin with flow control packets
  int region_rows = 32;
  int desc_size = 32;
  int region_start = 0;  // first row of lane 0, the other lanes following it round the buffer
  int desc_start = 0;  // first descriptor entry of lane 0
  int rewrite_at = 0;  // link cycle from which the lanes drain before their regions are written, 0 for none
  int rewrite_rows = 10;  // rows of every region after the write
  int rewrite_desc = 4;  // entries of every descriptor region after the write, one more on odd lanes
  int rewrite_shift = 0;  // rows and entries by which every region moves in the write
  int idle_percent = 0;  // generator transfers left out at random
  int fault = 0;  // 1 corrupts one expected granule, 2 ignores gen_ready, 3 takes past the window once,
                  // 4 offers pairs without the packet behind the head ready
  int trace = 0;  // cycles to trace, up to this one
  int trace_from = 0;  // first cycle to trace
  int ideal_delay = 8;  // cycles from scheduling after which a packet counts in the ideal window
  int max_waits = -1;  // waits allowed, -1 for any
  real min_rate = 0.0;  // granules a cycle required, 0 for none
  int reset_at = 0;  // link cycle of a reset in mid-traffic, 0 for none
  bit skew = 1'b0;  // each lane's first packet has a random length
  bit region_move = 1'b0;  // the reset in mid-traffic is followed by new region bases
  int request_mode = 0;  // 0: a beat in every cycle, 1: three cycles in five
  int pair_percent = 0;  // pair offers made where the pick rule allows one, with two or three CRC slots
  logic [7:0] tight_lanes = '0;  // lanes whose credit is never ample, so that they never go in pairs
  real min_handovers = 0.0;  // packets handed over a cycle required, 0 for none
  int min_pairs = 0;  // pair hand-overs required
  int sync_period = 0;  // link cycles between divider syncs, 0 for none
  int sync_hold = 1;  // link cycles of each sync
  bit in_reset = 1'b0;  // from a reset in mid-traffic to its release
  bit draining = 1'b0;  // no new packet is created, and each lane's last word is padded
  bit fault_taken = 1'b0;

  // CLOCKS AND RESETS
  logic       clk_link = 1'b0;
  logic [1:0] link_phase = 2'd3;
  logic       half_enable = 1'b0;
  logic       half_clock;
  logic       link_reset = 1'b1;
  logic       half_reset = 1'b1;
  int         cycle = 0;

  always #1 clk_link = ~clk_link;

  // A divider sync loads phase 1, which can follow a read slot; the half clock then skips an edge,
  // as on the port, so that no half cycle is shortened.
  logic       sync_load = 1'b0;

  always @(posedge clk_link) begin
    link_phase <= sync_load ? 2'd1 : link_phase + 2'd1;
    cycle <= cycle + 1;
    sync_load <= sync_period != 0 && cycle % sync_period >= sync_period - sync_hold;
  end

  always @(negedge clk_link) begin
    half_enable <= link_phase[0] && !sync_load;
  end

  assign half_clock = clk_link & half_enable;

  // DEVICES
  logic                    gen_valid = 1'b0;
  logic                    gen_word_valid = 1'b0;
  logic [2:0]              gen_lane = '0;
  logic [1023:0]           gen_data = '0;
  logic [3:0]              gen_desc_valid = '0;
  logic [63:0]             gen_desc = '0;
  logic [7:0]              gen_ready;
  logic                    stream_valid;
  logic                    stream_word_valid;
  logic [2:0]              stream_lane;
  logic [1023:0]           stream_word;
  logic [3:0]              stream_desc_valid;
  logic [63:0]             stream_desc;
  logic [LANES-1:0]        lane_room;
  logic [LANES-1:0][7:0]   cfg_region_base;
  logic [LANES-1:0][8:0]   cfg_region_rows;
  logic [LANES-1:0][7:0]   cfg_desc_base;
  logic [LANES-1:0][8:0]   cfg_desc_size;
  logic [LANES-1:0]        cfg_region_written = '0;
  logic [LANES-1:0]        pkt_ready;
  logic [LANES-1:0][10:0]  pkt_granules;
  logic [LANES-1:0]        pkt_next_ready;
  logic [LANES-1:0][10:0]  pkt_next_granules;
  logic [LANES-1:0]        pkt_third_ready;
  logic [LANES-1:0][10:0]  pkt_third_granules;
  logic [LANES-1:0]        pkt_fourth_ready;
  logic [LANES-1:0][10:0]  pkt_fourth_granules;
  logic                    sched_valid = 1'b0;
  logic                    sched_ready;
  logic [2:0]              sched_lane = '0;
  logic                    sched_drop = 1'b0;
  logic                    sched_pair = 1'b0;
  logic [511:0]            stream_data;
  logic [5:0]              stream_count;
  logic [6:0]              stream_ahead;
  logic [3:0]              stream_first = '0;
  logic [4:0]              stream_second = 5'd16;
  logic [4:0]              stream_third = 5'd16;
  logic [4:0]              stream_take = '0;

  llx_gen_if u_gen (
    .clk            (half_clock),
    .rst            (half_reset),
    .gen_valid      (gen_valid),
    .gen_word_valid (gen_word_valid),
    .gen_lane       (gen_lane),
    .gen_data       (gen_data),
    .gen_desc_valid (gen_desc_valid),
    .gen_desc       (gen_desc),
    .gen_ready      (gen_ready),
    .out_valid      (stream_valid),
    .out_word_valid (stream_word_valid),
    .out_lane       (stream_lane),
    .out_data       (stream_word),
    .out_desc_valid (stream_desc_valid),
    .out_desc       (stream_desc),
    .lane_room      (lane_room)
  );

  // The buffer shows the packets behind the head on one port: the next one, and at two and
  // three slots also the third and fourth.
  localparam int SHOWN = (CRC_SLOTS > 1) ? 3 : 1;
  logic [LANES-1:0][SHOWN-1:0]       shown_ready;
  logic [LANES-1:0][SHOWN-1:0][10:0] shown_granules;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shown
    assign pkt_next_ready[lane] = shown_ready[lane][0];
    assign pkt_next_granules[lane] = shown_granules[lane][0];
    if (CRC_SLOTS > 1) begin : g_deep
      assign pkt_third_ready[lane] = shown_ready[lane][1];
      assign pkt_third_granules[lane] = shown_granules[lane][1];
      assign pkt_fourth_ready[lane] = shown_ready[lane][2];
      assign pkt_fourth_granules[lane] = shown_granules[lane][2];
    end else begin : g_next
      assign pkt_third_ready[lane] = 1'b0;
      assign pkt_third_granules[lane] = '0;
      assign pkt_fourth_ready[lane] = 1'b0;
      assign pkt_fourth_granules[lane] = '0;
    end
  end

  llx_txbuf #(.CRC_SLOTS(CRC_SLOTS)) u_txbuf (
    .link_clock      (clk_link),
    .link_reset      (link_reset),
    .half_clock      (half_clock),
    .half_reset      (half_reset),
    .link_phase      (link_phase),
    .cfg_region_base (cfg_region_base),
    .cfg_region_rows (cfg_region_rows),
    .cfg_desc_base   (cfg_desc_base),
    .cfg_desc_size   (cfg_desc_size),
    .cfg_region_written (cfg_region_written),
    .in_valid        (stream_valid),
    .in_word_valid   (stream_word_valid),
    .in_lane         (stream_lane),
    .in_data         (stream_word),
    .in_desc_valid   (stream_desc_valid),
    .in_desc         (stream_desc),
    .lane_room       (lane_room),
    .pkt_ready         (pkt_ready),
    .pkt_granules      (pkt_granules),
    .pkt_next_ready    (shown_ready),
    .pkt_next_granules (shown_granules),
    .sched_valid       (sched_valid),
    .sched_ready       (sched_ready),
    .sched_lane        (sched_lane),
    .sched_drop        (sched_drop),
    .sched_pair        (sched_pair),
    .stream_data       (stream_data),
    .stream_count      (stream_count),
    .stream_ahead      (stream_ahead),
    .stream_first      (stream_first),
    .stream_second     (stream_second),
    .stream_third      (stream_third),
    .stream_take       (stream_take)
  );

  // PACKET CONTENT
  function automatic logic [31:0] granule_value(int lane, int packet, int index);
    return {3'(lane), 13'(packet), 16'(index)} ^ 32'h5A00_0000;
  endfunction

  // GENERATOR STATE
  // Each lane's packets are laid out in its own granule stream, from which whole words are sent.
  int          packet_length[LANES][$];
  int          packet_new_word[LANES][$];
  int          packet_end[LANES][$];
  int          created[LANES];
  int          lane_position[LANES];
  logic [31:0] lane_fill[LANES][$];
  int          words_sent[LANES];
  int          desc_sent[LANES];
  int          word_turn = 0;
  int          desc_turn = 0;
  int          transfers = 0;
  int          words = 0;
  int          descriptors = 0;

  function automatic int pick_length();
    if (long_percent != 0 && $urandom_range(99) < long_percent) begin
      return length_long;
    end
    return $urandom_range(length_max, length_min);
  endfunction

  task automatic create_packet(int lane);
    int length;
    int new_word;
    int start;
    length = pick_length();
    // a first packet of another length moves the lanes apart in the macros
    if (skew && created[lane] == 0) begin
      length = $urandom_range(5, 36);
    end
    new_word = (new_word_percent != 0 && $urandom_range(99) < new_word_percent) ? 1 : 0;
    start = lane_position[lane];
    if (new_word != 0 && start % 32 != 0) begin
      while (lane_position[lane] % 32 != 0) begin
        lane_fill[lane].push_back(32'hDEAD_0000 | 32'(lane_position[lane]));
        lane_position[lane]++;
      end
    end
    for (int j = 0; j < length; j++) begin
      lane_fill[lane].push_back(granule_value(lane, created[lane], j));
    end
    lane_position[lane] += length;
    packet_length[lane].push_back(length);
    packet_new_word[lane].push_back(new_word);
    packet_end[lane].push_back(lane_position[lane]);
    created[lane]++;
  endtask

  function automatic int complete_packets(int lane);
    int count;
    count = 0;
    while (count < created[lane] && packet_end[lane][count] <= 32 * words_sent[lane]) begin
      count++;
    end
    return count;
  endfunction

  function automatic bit desc_eligible(int lane, int packet);
    int complete;
    if (packet >= created[lane]) begin
      return 0;
    end
    complete = complete_packets(lane);
    case (desc_mode)
      0: return packet < complete;
      1: return packet < complete + 4;
      default: return packet < complete + $urandom_range(4);
    endcase
  endfunction

  // The generator drives a transfer for the next half edge, from the gen_ready of this half cycle.
  always @(negedge half_clock) begin
    logic [7:0] ready;
    int         word_lane;
    int         slot;
    logic [1023:0] word;
    ready = (fault == 2) ? 8'hFF : gen_ready;
    gen_valid <= 1'b0;
    gen_word_valid <= 1'b0;
    gen_desc_valid <= '0;
    // During a reset the generator sends at random; the buffer must take none of it.
    if (in_reset) begin
      gen_valid <= 1'($urandom_range(1));
      gen_word_valid <= 1'($urandom_range(1));
      gen_lane <= 3'($urandom_range(7));
      gen_data <= {32{$urandom()}};
      gen_desc_valid <= 4'($urandom_range(15));
      gen_desc <= {$urandom(), $urandom()};
    end else if (!half_reset && !link_reset && (idle_percent == 0 || $urandom_range(99) >= idle_percent)) begin
      // word
      word_lane = -1;
      for (int i = 0; i < lanes_used; i++) begin
        int lane;
        lane = (word_turn + i) % lanes_used;
        while (!draining && lane_fill[lane].size() < 64) begin
          create_packet(lane);
        end
        if (word_lane < 0 && ready[lane] && lane_fill[lane].size() >= 32 && complete_packets(lane) - desc_sent[lane] <= 3) begin
          word_lane = lane;
        end
      end
      if (word_lane >= 0) begin
        for (int g = 0; g < 32; g++) begin
          word[32*g +: 32] = lane_fill[word_lane].pop_front();
        end
        words_sent[word_lane]++;
        word_turn = (word_lane + 1) % lanes_used;
        gen_word_valid <= 1'b1;
        gen_lane <= 3'(word_lane);
        gen_data <= word;
        words++;
      end

      // descriptors, each lane's in order
      slot = 0;
      for (int i = 0; i < lanes_used && slot < 4; i++) begin
        int lane;
        lane = (desc_turn + i) % lanes_used;
        while (slot < 4 && ready[lane] && desc_eligible(lane, desc_sent[lane])) begin
          gen_desc_valid[slot] <= 1'b1;
          gen_desc[16*slot +: 16] <= {1'b0, 1'(packet_new_word[lane][desc_sent[lane]]),
                                      11'(packet_length[lane][desc_sent[lane]]), 3'(lane)};
          desc_sent[lane]++;
          slot++;
          descriptors++;
        end
      end
      desc_turn = (desc_turn + 1) % lanes_used;
      if (word_lane >= 0 || slot != 0) begin
        gen_valid <= 1'b1;
        transfers++;
      end
    end
  end

  // SCHEDULER
  // Round robin over the lanes with a ready packet, one offer a cycle, with the offer held
  // in a register as in the transmit path: the choice made at an edge sees the flags before
  // it, so the lane whose offer is taken there is judged by the packet after that offer, the
  // third packet after a pair. With two or three CRC slots the pick lane goes as a pair when
  // the packet in view and the one behind it are ready, neither is dropped and its credit is
  // ample (not one of tight_lanes); pair_percent stands for the packet list's room and the
  // script engines.
  int          scheduled[LANES];
  int          stream_lane_of[$];
  int          stream_packet_of[$];
  int          stream_length_of[$];
  int          stream_cycle_of[$];
  int          sched_turn = 0;
  int          sched_count = 0;
  int          drop_count = 0;
  int          sched_stalls = 0;
  int          third_takes = 0;  // takes that reach the third window
  int          pairs = 0;
  int          measured_handovers = 0;
  int          errors = 0;

  always @(posedge clk_link) begin
    int  choice;
    bit  fire;
    fire = !link_reset && sched_valid && sched_ready;
    if (!link_reset && sched_valid) begin
      int lane;
      lane = sched_lane;
      if (!sched_ready) begin
        if (cycle >= warm) begin
          sched_stalls++;
        end
      end else begin
        if (sched_pair && (CRC_SLOTS == 1 || sched_drop)) begin
          $display("ERROR: cycle %0d: pair offer with one CRC slot or a drop", cycle);
          errors++;
        end
        // the head, and with a pair the packet behind it
        for (int p = 0; p <= int'(sched_pair); p++) begin
          logic [10:0] shown;
          shown = (p == 0) ? pkt_granules[lane] : pkt_next_granules[lane];
          if (scheduled[lane] >= desc_sent[lane] || shown != 11'(packet_length[lane][scheduled[lane]])) begin
            $display("ERROR: lane %0d packet %0d: granules shown %0d, expected %0d", lane, scheduled[lane], shown,
                   packet_length[lane][scheduled[lane]]);
            errors++;
          end
          if (packet_end[lane][scheduled[lane]] > 32 * words_sent[lane]) begin
            $display("ERROR: lane %0d packet %0d ready before its data was sent", lane, scheduled[lane]);
            errors++;
          end
          if (sched_drop) begin
            drop_count++;
          end else begin
            stream_lane_of.push_back(lane);
            stream_packet_of.push_back(scheduled[lane]);
            stream_length_of.push_back(packet_length[lane][scheduled[lane]]);
            stream_cycle_of.push_back(cycle);
          end
          scheduled[lane]++;
          sched_count++;
          if (cycle >= warm) begin
            measured_handovers++;
          end
        end
        pairs += int'(sched_pair);
        sched_turn = (lane + 1) % lanes_used;
      end
    end
    if (link_reset) begin
      sched_valid <= 1'b0;
    end else if (!(sched_valid && !sched_ready)) begin
      bit view_ready[LANES];
      bit behind_ready[LANES];
      choice = -1;
      for (int i = 0; i < lanes_used; i++) begin
        int lane;
        bit taken;
        logic [10:0] view_granules;
        logic [10:0] behind_granules;
        lane = (sched_turn + i) % lanes_used;
        taken = fire && sched_lane == 3'(lane);
        view_ready[lane] = taken ? (sched_pair ? pkt_third_ready[lane] : pkt_next_ready[lane]) : pkt_ready[lane];
        behind_ready[lane] = taken ? (sched_pair ? pkt_fourth_ready[lane] : pkt_third_ready[lane]) : pkt_next_ready[lane];
        view_granules = sched_pair ? pkt_third_granules[lane] : pkt_next_granules[lane];
        behind_granules = sched_pair ? pkt_fourth_granules[lane] : pkt_third_granules[lane];
        if (taken && view_ready[lane]
            && (scheduled[lane] >= desc_sent[lane] || view_granules != 11'(packet_length[lane][scheduled[lane]]))) begin
          $display("ERROR: lane %0d packet %0d: granules in view %0d, expected %0d", lane, scheduled[lane],
                   view_granules, packet_length[lane][scheduled[lane]]);
          errors++;
        end
        if (taken && view_ready[lane] && behind_ready[lane]
            && (scheduled[lane] + 1 >= desc_sent[lane]
                || behind_granules != 11'(packet_length[lane][scheduled[lane] + 1]))) begin
          $display("ERROR: lane %0d packet %0d: granules behind the view %0d, expected %0d", lane, scheduled[lane] + 1,
                   behind_granules, packet_length[lane][scheduled[lane] + 1]);
          errors++;
        end
        if (choice < 0 && view_ready[lane]) begin
          choice = lane;
        end
      end
      sched_valid <= choice >= 0 && !link_reset;
      if (choice >= 0) begin
        bit drop;
        drop = drop_percent != 0 && $urandom_range(99) < drop_percent;
        sched_lane <= 3'(choice);
        sched_drop <= drop;
        sched_pair <= CRC_SLOTS > 1 && !drop && view_ready[choice]
                      && (behind_ready[choice] || fault == 4) && !tight_lanes[choice] && pair_percent != 0
                      && $urandom_range(99) < pair_percent;
      end
    end
  end

  // TRANSMIT PATH
  // A beat holds at most two packets with stored granules: the rest of the head packet and the
  // start of the next. The stored part of one packet at most ends in a beat. A packet takes two
  // more wire granules than stored ones, a beat may begin with flow control packets, and a
  // packet starts only with LOOKAHEAD granules of it, or all of it, present. The ideal take is
  // the same rule applied to every granule scheduled at least ideal_delay cycles before; a take below
  // it is a wait.
  int          stream_head = 0;  // packets of the stream fully taken
  int          stream_offset = 0;  // granules taken of the packet at stream_head
  int          trailing = 0;  // wire granules of the last packet still to come
  longint      taken = 0;
  int          waits = 0;
  longint      lost = 0;
  int          checked_packets = 0;
  int          measured = 0;
  longint      measured_granules = 0;
  int          beat_first;
  int          beat_second;
  int          beat_third;
  int          beat_second_take;
  int          beat_take;
  int          beat_head_take;
  int          beat_fc;
  bit          beat_request;
  int          beat_trailing;
  int          underruns = 0;
  int          stalled = 0;  // cycles in turn with nothing taken while packets wait

  // One beat from a stream head: returns the granules taken, and the wire granules of the
  // windows. available < 0 stands for all scheduled granules.
  function automatic int plan_beat(int available, int fc, output int first, output int second, output int third,
                                   output int head_take, output int second_take, output int wire_left);
    int place;
    int took;
    int packet;
    int offset;
    int windows;
    int ends;
    place = trailing;
    ends = 0;
    took = 0;
    packet = stream_head;
    offset = stream_offset;
    windows = 0;
    first = 0;
    second = 16;
    third = 16;
    head_take = 0;
    second_take = 0;
    wire_left = 0;
    if (offset == 0 && place + 2 * fc <= 14) begin
      place = place + 2 * fc;
    end
    while (windows < WINDOWS && packet < stream_length_of.size() && place < 16) begin
      int left;
      int part;
      left = stream_length_of[packet] - offset;
      if (offset == 0) begin
        int need;
        need = (left < llx_txbuf_pkg::LOOKAHEAD) ? left : llx_txbuf_pkg::LOOKAHEAD;
        if (available >= 0 && available - took < need) begin
          break;
        end
        if (available < 0 && stream_cycle_of[packet] + ideal_delay > cycle) begin
          break;
        end
        if (place > 15) begin
          break;
        end
      end
      part = (left < 16 - place) ? left : 16 - place;
      if (offset == 0 && ends >= TAKE_ENDS && part == left) begin
        break;
      end
      if (available >= 0 && available - took < part) begin
        // a packet on the place cannot wait
        if (cycle < trace || underruns < 5) begin
          $display("ERROR: cycle %0d: packet on the wire underruns, %0d of %0d granules present", cycle, available - took,
                   part);
        end
        underruns++;
        part = available - took;
      end
      if (windows == 0) begin
        first = place;
        head_take = part;
      end else if (windows == 1) begin
        second = place;
        second_take = part;
      end else begin
        third = place;
      end
      windows++;
      took += part;
      place += part;
      if (part < left) begin
        break;
      end
      ends++;
      // the ICRC and last granules of the packet
      if (place + 2 > 16) begin
        wire_left = place + 2 - 16;
        place = 16;
      end else begin
        place += 2;
      end
      packet++;
      offset = 0;
    end
    return took;
  endfunction

  always @(negedge clk_link) begin
    if (link_reset) begin
      stream_take <= '0;
      beat_take = 0;
      beat_trailing = 0;
    end else begin
      beat_fc = (fc_percent != 0 && $urandom_range(99) < fc_percent) ? $urandom_range(1, 2) : 0;
      beat_request = request_mode == 0 || (cycle + 1) % 5 < 3;
      if (beat_request) begin
        beat_take = plan_beat(int'(stream_count) == 63 ? 1000 : int'(stream_count), beat_fc, beat_first, beat_second,
                              beat_third, beat_head_take, beat_second_take, beat_trailing);
      end else begin
        beat_take = 0;
        beat_first = 0;
        beat_second = 16;
        beat_third = 16;
      end
      if (fault == 3 && !fault_taken && cycle >= warm && int'(stream_count) < 31) begin
        beat_take = int'(stream_count) + 1;
        fault_taken = 1'b1;
      end
      stream_take <= 5'(beat_take);
      stream_first <= 4'(beat_first);
      stream_second <= 5'(beat_second);
      stream_third <= 5'(beat_third);
    end
  end

  always @(posedge clk_link) begin
    int ideal;
    int first;
    int second;
    int third;
    int head_take;
    int second_take;
    int left;
    if (!link_reset) begin
      ideal = beat_request ? plan_beat(-1, beat_fc, first, second, third, head_take, second_take, left) : 0;
      if (int'(stream_take) > beat_head_take + beat_second_take) begin
        third_takes++;
      end
      if (cycle >= warm) begin
        measured++;
        measured_granules += stream_take;
        if (int'(stream_take) < ideal) begin
          waits++;
          lost += ideal - int'(stream_take);
          if (cycle < trace) begin
            $display("%0d WAIT took %0d ideal %0d", cycle, stream_take, ideal);
          end
        end
      end
      // A take that stops for good must fail even in runs that set no rate.
      if (stream_take == '0 && stream_head < stream_lane_of.size()) begin
        stalled++;
        if (stalled == 1000) begin
          $display("ERROR: cycle %0d: nothing taken in 1000 cycles with %0d packets waiting", cycle,
                   stream_lane_of.size() - stream_head);
          errors++;
        end
      end else begin
        stalled = 0;
      end
      for (int g = 0; g < int'(stream_take); g++) begin
        int lane;
        int packet;
        int place;
        logic [31:0] expected;
        if (stream_head >= stream_lane_of.size()) begin
          $display("ERROR: cycle %0d: granule taken beyond the scheduled packets", cycle);
          errors++;
          break;
        end
        lane = stream_lane_of[stream_head];
        packet = stream_packet_of[stream_head];
        if (g < beat_head_take) begin
          place = beat_first + g;
        end else if (g < beat_head_take + beat_second_take) begin
          place = beat_second + g - beat_head_take;
        end else begin
          place = beat_third + g - beat_head_take - beat_second_take;
        end
        expected = granule_value(lane, packet, stream_offset);
        if (fault == 1 && checked_packets == 100 && stream_offset == 1) begin
          expected = ~expected;
        end
        if (stream_data[32*place +: 32] !== expected) begin
          if (errors < 10) begin
            $display("ERROR: cycle %0d wire granule %0d: lane %0d packet %0d granule %0d: got %h, expected %h",
                   cycle, place, lane, packet, stream_offset, stream_data[32*place +: 32], expected);
          end
          errors++;
        end
        stream_offset++;
        taken++;
        if (stream_offset == stream_length_of[stream_head]) begin
          stream_head++;
          stream_offset = 0;
          checked_packets++;
        end
      end
      trailing = beat_trailing;
    end
  end

  // TRACE
  always @(posedge clk_link) begin
    if (!link_reset && cycle >= trace_from && cycle < trace) begin
      $display("%0d phase %0d: sched %b%b lane %0d drop %b ready %b next %b | count %0d take %0d first %0d second %0d | in %b%b lane %0d desc %b",
               cycle, link_phase, sched_valid, sched_ready, sched_lane, sched_drop, pkt_ready, pkt_next_ready, stream_count,
               stream_take, stream_first, stream_second, stream_valid, stream_word_valid, stream_lane, stream_desc_valid);
      $display("    send: tail %0d walk %0d head %0d present %0d issue %b held %p pops %p",
               u_txbuf.u_send.tail, u_txbuf.u_send.walk, u_txbuf.u_send.head,
               u_txbuf.u_send.present, u_txbuf.u_send.read_issue, u_txbuf.u_send.held, u_txbuf.u_send.pops);
      $display("    first %p position %0d left %0d pool %0d end %0d rest %b kept %b shares %b | second %p pool %0d end %0d",
               u_txbuf.u_send.first, u_txbuf.u_send.first_position, u_txbuf.u_send.first_left, u_txbuf.u_send.first_pool,
               u_txbuf.u_send.first_end, u_txbuf.u_send.first_rest, u_txbuf.u_send.kept, u_txbuf.u_send.first_shares,
               u_txbuf.u_send.second, u_txbuf.u_send.second_pool, u_txbuf.u_send.second_end);
      $display("    walk %b/%0d/%0d/%b %b/%0d/%0d/%b %b/%0d/%0d/%b | leaving %0d gain %0d",
               u_txbuf.u_send.run[0].open, u_txbuf.u_send.run[0].quarter, u_txbuf.u_send.run[0].left,
               u_txbuf.u_send.run[0].done, u_txbuf.u_send.run[1].open, u_txbuf.u_send.run[1].quarter,
               u_txbuf.u_send.run[1].left, u_txbuf.u_send.run[1].done, u_txbuf.u_send.run[2].open,
               u_txbuf.u_send.run[2].quarter, u_txbuf.u_send.run[2].left, u_txbuf.u_send.run[2].done,
               u_txbuf.u_send.leaving, u_txbuf.u_send.left_gain + u_txbuf.u_send.front_term);
    end
  end

  // BUFFER RULES
  int reset_cycles = 0;

  // The generator keeps to gen_ready, so the lane regions, descriptor regions and group queue
  // must never overflow.
  always @(posedge clk_link) begin
    if (!link_reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [9:0] used;
        used = u_txbuf.written_rows[lane] - u_txbuf.free_rows[lane];
        if (used > 10'(cfg_region_rows[lane])) begin
          $display("ERROR: cycle %0d: lane %0d region overflow, %0d rows used", cycle, lane, used);
          errors++;
        end
        if (u_txbuf.u_queues.desc_used[lane] > cfg_desc_size[lane]) begin
          $display("ERROR: cycle %0d: lane %0d descriptor region overflow", cycle, lane);
          errors++;
        end
      end
      if (int'(u_txbuf.u_queues.group_count) > llx_txbuf_pkg::GROUP_DEPTH) begin
        $display("ERROR: cycle %0d: descriptor group queue overflow", cycle);
        errors++;
      end
      if (int'(stream_take) > int'(stream_count)) begin
        $display("ERROR: cycle %0d: take beyond the window", cycle);
        errors++;
      end
    end
    // gen_ready is registered on the half clock, so it falls at the second half edge of a reset.
    if (reset_cycles >= 4 && (gen_ready != '0 || pkt_ready != '0 || pkt_next_ready != '0 || stream_count != '0)) begin
      $display("ERROR: cycle %0d: gen_ready %b pkt_ready %b stream_count %0d in reset", cycle, gen_ready, pkt_ready,
               stream_count);
      errors++;
    end
    reset_cycles = (link_reset || half_reset) ? reset_cycles + 1 : 0;
  end

  // RESET IN MID-TRAFFIC
  // Everything in flight is lost, and traffic starts again from an empty buffer.
  int resets = 0;

  task automatic clear_state();
    for (int lane = 0; lane < LANES; lane++) begin
      packet_length[lane].delete();
      packet_new_word[lane].delete();
      packet_end[lane].delete();
      lane_fill[lane].delete();
      created[lane] = 0;
      lane_position[lane] = 0;
      words_sent[lane] = 0;
      desc_sent[lane] = 0;
      scheduled[lane] = 0;
    end
    stream_lane_of.delete();
    stream_packet_of.delete();
    stream_length_of.delete();
    stream_cycle_of.delete();
    stream_head = 0;
    stream_offset = 0;
    trailing = 0;
  endtask

  int rewrites = 0;
  int checked_before = 0;  // packets checked up to the write

  function automatic bit drained();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_fill[lane].size() != 0 || desc_sent[lane] != created[lane] || scheduled[lane] != created[lane]) begin
        return 0;
      end
    end
    return stream_head == stream_lane_of.size();
  endfunction

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("warm=%d", warm));
    void'($value$plusargs("lanes=%d", lanes_used));
    void'($value$plusargs("length_min=%d", length_min));
    void'($value$plusargs("length_max=%d", length_max));
    void'($value$plusargs("long_percent=%d", long_percent));
    void'($value$plusargs("length_long=%d", length_long));
    void'($value$plusargs("new_word=%d", new_word_percent));
    void'($value$plusargs("drop=%d", drop_percent));
    void'($value$plusargs("desc_mode=%d", desc_mode));
    void'($value$plusargs("fc=%d", fc_percent));
    void'($value$plusargs("region_rows=%d", region_rows));
    void'($value$plusargs("desc_size=%d", desc_size));
    void'($value$plusargs("region_start=%d", region_start));
    void'($value$plusargs("desc_start=%d", desc_start));
    void'($value$plusargs("rewrite_at=%d", rewrite_at));
    void'($value$plusargs("rewrite_rows=%d", rewrite_rows));
    void'($value$plusargs("rewrite_desc=%d", rewrite_desc));
    void'($value$plusargs("rewrite_shift=%d", rewrite_shift));
    void'($value$plusargs("idle=%d", idle_percent));
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("ideal_delay=%d", ideal_delay));
    void'($value$plusargs("max_waits=%d", max_waits));
    void'($value$plusargs("min_rate=%f", min_rate));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("sync=%d", sync_period));
    void'($value$plusargs("request_mode=%d", request_mode));
    void'($value$plusargs("pairs=%d", pair_percent));
    void'($value$plusargs("tight_lanes=%h", tight_lanes));
    void'($value$plusargs("min_handovers=%f", min_handovers));
    void'($value$plusargs("min_pairs=%d", min_pairs));
    region_move = $test$plusargs("region_move");
    skew = $test$plusargs("skew");
    void'($value$plusargs("sync_hold=%d", sync_hold));
    void'($urandom(seed));

    for (int lane = 0; lane < LANES; lane++) begin
      cfg_region_base[lane] = 8'(region_start + lane * region_rows);
      cfg_region_rows[lane] = 9'(region_rows);
      cfg_desc_base[lane] = 8'(desc_start + lane * desc_size);
      cfg_desc_size[lane] = 9'(desc_size);
    end

    repeat (20) @(posedge clk_link);
    @(negedge clk_link);
    link_reset = 1'b0;
    half_reset = 1'b0;

    fork
      if (reset_at > 0) begin
        wait (cycle == reset_at);
        @(negedge clk_link);
        in_reset = 1'b1;
        link_reset = 1'b1;
        repeat (2) @(negedge clk_link);
        half_reset = 1'b1;
        repeat (22) @(negedge clk_link);
        link_reset = 1'b0;
        in_reset = 1'b0;
        clear_state();
        // regions set anew after the reset, while the lanes are empty
        if (region_move) begin
          for (int lane = 0; lane < LANES; lane++) begin
            cfg_region_base[lane] = 8'(((lane + 1) % LANES) * region_rows);
            cfg_desc_base[lane] = 8'(((lane + 3) % LANES) * desc_size);
          end
        end
        repeat (3) @(negedge clk_link);
        half_reset = 1'b0;
        resets++;
      end
    join_none

    // REGIONS WRITTEN AFTER TRAFFIC
    // Every lane is drained, with its last word padded, and then gets smaller regions, moved on by
    // rewrite_shift. The generator starts each lane again from an empty region.
    fork
      if (rewrite_at > 0) begin
        wait (cycle == rewrite_at);
        @(negedge clk_link);
        draining = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          while (lane_fill[lane].size() % 32 != 0) begin
            lane_fill[lane].push_back(32'hDEAD_0000 | 32'(lane_position[lane]));
            lane_position[lane]++;
          end
        end
        while (!drained()) begin
          @(posedge clk_link);
        end
        repeat (50) @(negedge clk_link);
        for (int lane = 0; lane < LANES; lane++) begin
          cfg_region_base[lane] = cfg_region_base[lane] + 8'(rewrite_shift);
          cfg_desc_base[lane] = cfg_desc_base[lane] + 8'(rewrite_shift);
          cfg_region_rows[lane] = 9'(rewrite_rows);
          cfg_desc_size[lane] = 9'(rewrite_desc + lane % 2);
        end
        cfg_region_written = '1;
        repeat (4) @(negedge clk_link);
        cfg_region_written = '0;
        checked_before = checked_packets;
        clear_state();
        draining = 1'b0;
        rewrites++;
      end
    join_none

    repeat (cycles) @(posedge clk_link);
    @(negedge clk_link);

    $display("FIGURE cycles %0d", measured);
    $display("FIGURE granules_per_cycle %0.3f", real'(measured_granules) / real'(measured));
    $display("FIGURE waits %0d", waits);
    $display("FIGURE lost_granules %0d", lost);
    $display("FIGURE sched_stalls %0d", sched_stalls);
    if (WINDOWS > 2) begin
      $display("FIGURE third_window_takes %0d", third_takes);
      $display("FIGURE pairs %0d", pairs);
    end
    $display("FIGURE handovers_per_cycle %0.3f", real'(measured_handovers) / real'(measured));
    $display("FIGURE scheduled %0d dropped %0d checked %0d granules %0d", sched_count, drop_count, checked_packets, taken);
    $display("FIGURE transfers %0d words %0d descriptors %0d", transfers, words, descriptors);
    if (reset_at > 0) begin
      $display("FIGURE resets %0d", resets);
    end
    $display("FIGURE underruns %0d", underruns);
    if (underruns != 0) begin
      errors++;
    end
    if (min_rate > 0.0 && real'(measured_granules) / real'(measured) < min_rate) begin
      $display("ERROR: %0.3f granules a cycle, %0.3f required", real'(measured_granules) / real'(measured), min_rate);
      errors++;
    end
    if (min_handovers > 0.0 && real'(measured_handovers) / real'(measured) < min_handovers) begin
      $display("ERROR: %0.3f hand-overs a cycle, %0.3f required", real'(measured_handovers) / real'(measured),
               min_handovers);
      errors++;
    end
    if (pairs < min_pairs) begin
      $display("ERROR: %0d pairs handed over, %0d required", pairs, min_pairs);
      errors++;
    end
    if (max_waits >= 0 && waits > max_waits) begin
      $display("ERROR: %0d waits, %0d allowed", waits, max_waits);
      errors++;
    end
    if (reset_at > 0 && resets == 0) begin
      $display("ERROR: the reset in mid-traffic did not happen");
      errors++;
    end
    if (rewrite_at > 0) begin
      $display("FIGURE rewrites %0d, packets checked after it %0d", rewrites, checked_packets - checked_before);
      if (rewrites == 0 || checked_packets - checked_before < 100) begin
        $display("ERROR: the regions were not written, or too few packets followed");
        errors++;
      end
    end
    if (errors != 0 || checked_packets == 0) begin
      $fatal(1, "FAIL: %0d errors, %0d packets checked", errors, checked_packets);
    end
    $display("PASS");
    $finish;
  end

endmodule
