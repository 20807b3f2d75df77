// Unit testbench of the generator port and the transmit buffer against a behavioural generator and transmit path.
`timescale 1ns / 1ps

module tb_txbuf;

  import llx_pkg::*;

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
  int max_starts = 1;  // packet starts the transmit path takes in a cycle
  int region_rows = 32;
  int desc_size = 32;
  int idle_percent = 0;  // generator transfers left out at random
  int fault = 0;  // 1 corrupts one expected granule, 2 ignores gen_ready
  int trace = 0;  // cycles to trace
  int lead = 8;  // cycles from scheduling after which a packet counts in the ideal window
  int max_waits = -1;  // waits allowed, -1 for any
  int reset_at = 0;  // link cycle of a reset in mid-traffic, 0 for none
  bit in_reset = 1'b0;  // from a reset in mid-traffic to its release

  // CLOCKS AND RESETS
  logic       clk_link = 1'b0;
  logic [1:0] link_phase = 2'd3;
  logic       half_enable = 1'b0;
  logic       half_clock;
  logic       link_reset = 1'b1;
  logic       half_reset = 1'b1;
  int         cycle = 0;

  always #1 clk_link = ~clk_link;

  always @(posedge clk_link) begin
    link_phase <= link_phase + 2'd1;
    cycle <= cycle + 1;
  end

  always @(negedge clk_link) begin
    half_enable <= link_phase[0];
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
  logic [LANES-1:0]        pkt_ready;
  logic [LANES-1:0][10:0]  pkt_granules;
  logic                    sched_valid = 1'b0;
  logic                    sched_ready;
  logic [2:0]              sched_lane = '0;
  logic                    sched_drop = 1'b0;
  logic [511:0]            stream_data;
  logic [4:0]              stream_count;
  logic [15:0]             stream_sop;
  logic [15:0]             stream_eop;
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

  llx_txbuf u_txbuf (
    .link_clock      (clk_link),
    .link_reset      (link_reset),
    .half_clock      (half_clock),
    .half_reset      (half_reset),
    .link_phase      (link_phase),
    .cfg_region_base (cfg_region_base),
    .cfg_region_rows (cfg_region_rows),
    .cfg_desc_base   (cfg_desc_base),
    .cfg_desc_size   (cfg_desc_size),
    .in_valid        (stream_valid),
    .in_word_valid   (stream_word_valid),
    .in_lane         (stream_lane),
    .in_data         (stream_word),
    .in_desc_valid   (stream_desc_valid),
    .in_desc         (stream_desc),
    .lane_room       (lane_room),
    .pkt_ready       (pkt_ready),
    .pkt_granules    (pkt_granules),
    .sched_valid     (sched_valid),
    .sched_ready     (sched_ready),
    .sched_lane      (sched_lane),
    .sched_drop      (sched_drop),
    .stream_data     (stream_data),
    .stream_count    (stream_count),
    .stream_sop      (stream_sop),
    .stream_eop      (stream_eop),
    .stream_take     (stream_take)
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
        while (lane_fill[lane].size() < 64) begin
          create_packet(lane);
        end
        if (word_lane < 0 && ready[lane] && complete_packets(lane) - desc_sent[lane] <= 3) begin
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
  // Round robin over the lanes with a ready packet, one packet a cycle.
  int          scheduled[LANES];
  int          stream_lane_of[$];
  int          stream_packet_of[$];
  int          stream_length_of[$];
  int          stream_cycle_of[$];
  int          sched_turn = 0;
  int          sched_count = 0;
  int          drop_count = 0;
  int          sched_stalls = 0;
  int          errors = 0;

  always @(negedge clk_link) begin
    int choice;
    choice = -1;
    for (int i = 0; i < lanes_used; i++) begin
      int lane;
      lane = (sched_turn + i) % lanes_used;
      if (choice < 0 && pkt_ready[lane]) begin
        choice = lane;
      end
    end
    sched_valid <= choice >= 0 && !link_reset;
    if (choice >= 0) begin
      sched_lane <= 3'(choice);
      sched_drop <= drop_percent != 0 && $urandom_range(99) < drop_percent;
    end
  end

  always @(posedge clk_link) begin
    if (!link_reset && sched_valid) begin
      int lane;
      lane = sched_lane;
      if (!sched_ready) begin
        if (cycle >= warm) begin
          sched_stalls++;
        end
      end else begin
        if (scheduled[lane] >= desc_sent[lane] || pkt_granules[lane] != 11'(packet_length[lane][scheduled[lane]])) begin
          $display("ERROR: lane %0d packet %0d: pkt_granules %0d, expected %0d", lane, scheduled[lane], pkt_granules[lane],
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
        sched_turn = (lane + 1) % lanes_used;
      end
    end
  end

  // TRANSMIT PATH
  // The path takes as many granules as fit 16 wire granules, each packet start costing two
  // more, and at most max_starts starts a cycle. The ideal take is the one that a window
  // holding every granule scheduled at least lead cycles before would give; a take below it
  // is a wait.
  int          stream_head = 0;  // packets of the stream fully taken
  int          stream_offset = 0;  // granules taken of the packet at stream_head
  longint      taken = 0;
  longint      lost = 0;
  int          waits = 0;
  int          checked_packets = 0;
  int          measured = 0;
  longint      measured_granules = 0;

  function automatic int take_rule(logic [15:0] starts, int available);
    int count;
    int wire_used;
    int started;
    count = 0;
    wire_used = 0;
    started = 0;
    while (count < available) begin
      int cost;
      cost = starts[count] ? 3 : 1;
      if (wire_used + cost > 16 || (starts[count] && started == max_starts)) begin
        break;
      end
      wire_used += cost;
      started += starts[count];
      count++;
    end
    return count;
  endfunction

  function automatic logic [15:0] ideal_starts(output int available);
    int packet;
    int offset;
    logic [15:0] starts;
    starts = '0;
    available = 0;
    packet = stream_head;
    offset = stream_offset;
    while (available < 16 && packet < stream_length_of.size() && stream_cycle_of[packet] + lead <= cycle) begin
      starts[available] = offset == 0;
      available++;
      offset++;
      if (offset == stream_length_of[packet]) begin
        packet++;
        offset = 0;
      end
    end
    return starts;
  endfunction

  always @(negedge clk_link) begin
    stream_take <= link_reset ? 5'd0 : 5'(take_rule(stream_sop, int'(stream_count)));
  end

  always @(posedge clk_link) begin
    int ideal_available;
    logic [15:0] starts;
    int ideal;
    if (!link_reset) begin
      starts = ideal_starts(ideal_available);
      ideal = take_rule(starts, ideal_available);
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
      for (int g = 0; g < int'(stream_take); g++) begin
        int lane;
        int packet;
        logic [31:0] expected;
        if (stream_head >= stream_lane_of.size()) begin
          $display("ERROR: cycle %0d: granule taken beyond the scheduled packets", cycle);
          errors++;
          break;
        end
        lane = stream_lane_of[stream_head];
        packet = stream_packet_of[stream_head];
        expected = granule_value(lane, packet, stream_offset);
        if (fault == 1 && checked_packets == 100 && stream_offset == 1) begin
          expected = ~expected;
        end
        if (stream_data[32*g +: 32] !== expected || stream_sop[g] !== (stream_offset == 0)
            || stream_eop[g] !== (stream_offset == stream_length_of[stream_head] - 1)) begin
          if (errors < 10) begin
            $display("ERROR: cycle %0d granule %0d: lane %0d packet %0d granule %0d: got %h sop %b eop %b, expected %h",
                   cycle, g, lane, packet, stream_offset, stream_data[32*g +: 32], stream_sop[g], stream_eop[g],
                   expected);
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
    end
  end

  // TRACE
  always @(posedge clk_link) begin
    if (!link_reset && cycle < trace) begin
      $display("%0d phase %0d: sched %b%b lane %0d drop %b ready %b | count %0d take %0d sop %h eop %h g0 %h | in %b%b lane %0d desc %b",
               cycle, link_phase, sched_valid, sched_ready, sched_lane, sched_drop, pkt_ready, stream_count, stream_take,
               stream_sop, stream_eop, stream_data[31:0], stream_valid, stream_word_valid, stream_lane, stream_desc_valid);
    end
  end

  always @(posedge clk_link) begin
    if (!link_reset && cycle < trace && u_txbuf.u_stage.segment_count != 0) begin
      for (int i = 0; i < 3; i++) begin
        if (u_txbuf.u_stage.segment_valid[i]) begin
          $display("    seg%0d fresh %b lane %0d half %b off %0d len %0d joins %b copy %b free %b/%0d st %h en %h done %b",
                   i, u_txbuf.u_stage.segment[i].fresh, u_txbuf.u_stage.segment[i].lane, u_txbuf.u_stage.segment[i].half,
                   u_txbuf.u_stage.segment[i].offset, u_txbuf.u_stage.segment[i].length, u_txbuf.u_stage.segment[i].joins,
                   u_txbuf.u_stage.segment[i].copy, u_txbuf.u_stage.segment[i].free, u_txbuf.u_stage.segment[i].free_row,
                   u_txbuf.u_stage.segment[i].starts, u_txbuf.u_stage.segment[i].ends, u_txbuf.u_stage.done[i]);
        end
      end
      $display("    lane0: queue %0d written %0d fetched %0d used %0d rows %0d need %0d room %b ready %b gen_ready %b desc_sent %0d words %0d",
               u_txbuf.u_queues.queue_count[0], u_txbuf.u_queues.written_count[0], u_txbuf.u_queues.fetched[0],
               u_txbuf.u_queues.desc_used[0], u_txbuf.written_rows[0], u_txbuf.u_queues.head[0].need, lane_room[0],
               pkt_ready[0], gen_ready[0], desc_sent[0], words_sent[0]);
      $display("    groups %0d room %b", u_txbuf.u_queues.group_count, lane_room);
      $display("    send: tail %0d walk %0d plan %0d active %b left %0d requests %0d/%0d issue %b rows %0d/%0d space %0d",
               u_txbuf.u_send.tail, u_txbuf.u_send.walk, u_txbuf.u_send.plan, u_txbuf.u_send.walk_active,
               u_txbuf.u_send.walk_left, u_txbuf.u_send.request_count[0], u_txbuf.u_send.request_count[1],
               u_txbuf.u_send.issue, u_txbuf.u_send.read_row[0], u_txbuf.u_send.read_row[1], u_txbuf.u_stage.segment_space);
      $display("    fill %0d/%0d count %0d total %0d pool %b%b/%b%b", u_txbuf.u_stage.fill_group, u_txbuf.u_stage.fill_offset,
               u_txbuf.u_stage.ring_count, u_txbuf.u_stage.total,
               u_txbuf.u_stage.pool_valid[0][1], u_txbuf.u_stage.pool_valid[0][0], u_txbuf.u_stage.pool_valid[1][1],
               u_txbuf.u_stage.pool_valid[1][0]);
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
    if (reset_cycles >= 4 && (gen_ready != '0 || pkt_ready != '0 || stream_count != '0)) begin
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
  endtask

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
    void'($value$plusargs("max_starts=%d", max_starts));
    void'($value$plusargs("region_rows=%d", region_rows));
    void'($value$plusargs("desc_size=%d", desc_size));
    void'($value$plusargs("idle=%d", idle_percent));
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("max_waits=%d", max_waits));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($urandom(seed));

    for (int lane = 0; lane < LANES; lane++) begin
      cfg_region_base[lane] = 8'(lane * region_rows);
      cfg_region_rows[lane] = 9'(region_rows);
      cfg_desc_base[lane] = 8'(lane * desc_size);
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
        repeat (3) @(negedge clk_link);
        half_reset = 1'b0;
        resets++;
      end
    join_none

    repeat (cycles) @(posedge clk_link);
    @(negedge clk_link);

    $display("FIGURE cycles %0d", measured);
    $display("FIGURE granules_per_cycle %0.3f", real'(measured_granules) / real'(measured));
    $display("FIGURE waits %0d", waits);
    $display("FIGURE lost_granules %0d", lost);
    $display("FIGURE sched_stalls %0d", sched_stalls);
    $display("FIGURE scheduled %0d dropped %0d checked %0d granules %0d", sched_count, drop_count, checked_packets, taken);
    $display("FIGURE transfers %0d words %0d descriptors %0d", transfers, words, descriptors);
    if (reset_at > 0) begin
      $display("FIGURE resets %0d", resets);
    end
    if (max_waits >= 0 && waits > max_waits) begin
      $display("ERROR: %0d waits, %0d allowed", waits, max_waits);
      errors++;
    end
    if (reset_at > 0 && resets == 0) begin
      $display("ERROR: the reset in mid-traffic did not happen");
      errors++;
    end
    if (errors != 0 || checked_packets == 0) begin
      $fatal(1, "FAIL: %0d errors, %0d packets checked", errors, checked_packets);
    end
    $display("PASS");
    $finish;
  end

endmodule
