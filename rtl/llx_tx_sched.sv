// Lane scheduler of the transmit path, with credit check, packet numbers and injection matching.
module llx_tx_sched
  import llx_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter bit PAIRS = 1'b0   // a hand-over may carry the lane's head and the packet behind it
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              cfg_tx_enable,

  // TRANSMIT BUFFER
  input  logic [LANES-1:0]                  pkt_ready,
  input  logic [LANES-1:0][10:0]            pkt_granules,
  input  logic [LANES-1:0]                  pkt_next_ready,
  input  logic [LANES-1:0][10:0]            pkt_next_granules,
  input  logic [LANES-1:0]                  pkt_third_ready,
  input  logic [LANES-1:0][10:0]            pkt_third_granules,
  input  logic [LANES-1:0]                  pkt_fourth_ready,
  input  logic [LANES-1:0][10:0]            pkt_fourth_granules,
  output logic                              sched_valid,
  input  logic                              sched_ready,
  output logic [2:0]                        sched_lane,
  output logic                              sched_drop,
  output logic                              sched_pair,

  // DEVICE CREDITS
  input  logic [LANES-1:0][11:0]            dev_fccl,
  input  logic [LANES-1:0]                  dev_fccl_valid,
  output logic [LANES-1:0][11:0]            tx_credit,

  // PACKET LIST
  input  logic [$clog2(QUEUE_DEPTH):0]      queue_count,
  output logic                              push_valid,
  output logic [10:0]                       push_granules,
  output logic [2:0]                        push_lane,
  output logic [1:0]                        push_target,
  output logic [1:0][1:0]                   push_record,
  output logic [1:0][3:0]                   push_keep,
  output logic                              push_bad,
  output logic                              push_pair,
  output logic [10:0]                       push_next_granules,

  // SCRIPT ENGINES
  input  logic [1:0]                        inject_valid,
  input  logic [1:0][2:0]                   inject_lane,
  input  logic [1:0][23:0]                  inject_packet,
  input  logic [1:0][11:0]                  inject_offset,
  input  logic [1:0][3:0]                   inject_action,
  input  logic [1:0][31:0]                  inject_mask,
  output logic [1:0]                        inject_done,
  output logic [1:0]                        inject_hit,
  input  logic [1:0]                        inject_pending,

  // INJECTION RECORDS
  output logic [1:0][3:0][3:0]              record_action,
  output logic [1:0][3:0][11:0]             record_offset,
  output logic [1:0][3:0][31:0]             record_mask,
  input  logic [1:0][3:0]                   record_release,

  output logic                              dropped
);

  // INJECTION INPUT REGISTERS
  logic [1:0]       armed_valid;
  logic [1:0]       armed_last;
  logic [1:0][23:0] armed_packet;
  logic [1:0][23:0] armed_packet_less;
  logic [1:0][23:0] armed_packet_less2;
  logic [1:0][LANES-1:0] armed_hot;
  logic [1:0][11:0] armed_offset;
  logic [1:0][3:0]  armed_action;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_valid <= '0;
      armed_last <= '0;
    end else begin
      armed_valid <= inject_valid;
      armed_last <= armed_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      armed_hot[e] <= LANES'(1) << inject_lane[e];
      armed_packet_less[e] <= inject_packet[e] - 24'd1;
      armed_packet_less2[e] <= inject_packet[e] - 24'd2;
    end
    armed_packet <= inject_packet;
    armed_offset <= inject_offset;
    armed_action <= inject_action;
  end

  // OFFER
  // The offer is registered and held until the buffer takes it. A lane whose offer is taken
  // in this cycle is judged by the packet behind its head, since its pkt_ready and
  // pkt_granules still describe the packet just taken.
  logic             offer_valid;
  logic [2:0]       offer_lane;
  logic [LANES-1:0] offer_hot;
  logic             offer_drop;
  logic [7:0]       offer_blocks;
  logic [10:0]      offer_granules;
  logic [1:0]       offer_target;
  logic             offer_pair;
  logic [10:0]      offer_next_granules;
  logic             accept;

  assign accept = offer_valid & sched_ready;
  assign sched_valid = offer_valid;
  assign sched_lane = offer_lane;
  assign sched_drop = offer_drop;
  assign sched_pair = offer_pair;

  // CREDITS
  // A packet of n blocks fits a credit c when n <= c, that is granules <= 16c - 2. The
  // bound is kept per lane, so the pick compares the buffer's length with it directly. Only
  // the offered lane can change its count in a cycle, so its new bound is formed once, apart.
  logic [LANES-1:0][11:0] used;
  logic [LANES-1:0][11:0] credit_now;
  logic [LANES-1:0]       none_now;
  logic [LANES-1:0][10:0] limit_now;
  logic [11:0]            offer_used;
  logic [11:0]            offer_credit;
  logic                   offer_none;
  logic [10:0]            offer_limit;
  logic [LANES-1:0]       credit_none;
  logic [LANES-1:0][10:0] credit_limit;
  logic [LANES-1:0]       credit_ample;  // two packets of the longest fit
  logic [LANES-1:0]       credit_four;   // four packets of the longest fit

  function automatic logic [10:0] granule_limit(logic [11:0] credit);
    if (|credit[11:7]) begin
      return 11'h7FF;
    end
    return {credit[6:0], 4'h0} - 11'd2;
  endfunction

  // A credit above 2048 means that the device took credit back and counts as none. Exactly 2048
  // is what a device with a large buffer advertises whenever the lane has caught up.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_now[lane] = dev_fccl[lane] - used[lane];
      none_now[lane] = !dev_fccl_valid[lane] || credit_now[lane] == 12'd0
                       || (credit_now[lane][11] && |credit_now[lane][10:0]);
      limit_now[lane] = granule_limit(credit_now[lane]);
    end
    offer_used = '0;
    offer_credit = '0;
    offer_none = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (offer_hot[lane]) begin
        offer_used = offer_used | used[lane];
        offer_credit = offer_credit | credit_now[lane];
        offer_none = offer_none | !dev_fccl_valid[lane];
      end
    end
    offer_used = offer_used + 12'(offer_blocks);
    offer_credit = offer_credit - 12'(offer_blocks);
    offer_none = offer_none || offer_credit == 12'd0 || (offer_credit[11] && |offer_credit[10:0]);
    offer_limit = granule_limit(offer_credit);
  end

  // A lane whose offer is taken may be picked again at once only with ample credit, since the
  // bound after the packet being taken would need a second subtraction in the pick.
  localparam logic [11:0] AMPLE = 12'd130;
  localparam logic [11:0] AMPLE_FOUR = 12'd260;

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      credit_none <= '1;
      credit_limit <= '0;
      credit_ample <= '0;
      tx_credit <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accept && !offer_drop && offer_hot[lane]) begin
          used[lane] <= offer_used;
          credit_none[lane] <= offer_none;
          credit_limit[lane] <= offer_limit;
          credit_ample[lane] <= !offer_none && offer_credit >= AMPLE;
          tx_credit[lane] <= dev_fccl_valid[lane] ? offer_credit : 12'd0;
        end else begin
          credit_none[lane] <= none_now[lane];
          credit_limit[lane] <= limit_now[lane];
          credit_ample[lane] <= !none_now[lane] && credit_now[lane] >= AMPLE;
          tx_credit[lane] <= dev_fccl_valid[lane] ? credit_now[lane] : 12'd0;
        end
      end
    end
  end

  // A lane whose pair is being taken, or whose single is taken with a pair behind it, needs
  // credit for four packets of the longest length to be picked again.
  if (PAIRS) begin : g_credit_four
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_four <= '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (accept && !offer_drop && offer_hot[lane]) begin
            credit_four[lane] <= !offer_none && offer_credit >= AMPLE_FOUR;
          end else begin
            credit_four[lane] <= !none_now[lane] && credit_now[lane] >= AMPLE_FOUR;
          end
        end
      end
    end
  end else begin : g_credit_two
    assign credit_four = '0;
  end

  // PACKET NUMBERS
  logic [LANES-1:0][23:0] packet_count;
  logic [23:0]            offer_count;

  always_comb begin
    offer_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (offer_hot[lane]) begin
        offer_count = offer_count | packet_count[lane];
      end
    end
    offer_count = offer_count + 24'd1;
    if (PAIRS) begin
      offer_count = offer_count + 24'(offer_pair);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (accept && offer_hot[lane]) begin
          packet_count[lane] <= offer_count;
        end
      end
    end
  end

  // INJECTION MATCH
  // An engine is looked at only while its inputs show its current injection: after
  // inject_done they still show the old one for two cycles, and the registered match below
  // lags them by one more, also after an engine arms from idle. The match is kept for the
  // head of the lane and the packet behind it, both counted after this cycle's hand-over,
  // which keeps the lane's count and its compare out of the pick. A change needs a free
  // record of its engine, which keeps the fields until the packet has passed the CRC insertion.
  logic [1:0]       done_delayed;
  logic [1:0]       done_later;
  logic [1:0]       looking;
  logic [1:0][23:0] lane_count;
  logic [1:0]       now_at;
  logic [1:0]       next_at;
  logic [1:0]       later_at;
  logic [1:0]       at_packet;
  logic [1:0]       at_behind;
  logic [1:0]       past_packet;
  logic [1:0]       is_drop;
  logic [1:0]       is_change;
  logic [1:0][3:0]  record_valid;
  logic [1:0]       record_free;
  logic [1:0][1:0]  free_record;
  logic [LANES-1:0] drop_match;
  logic [LANES-1:0] taking;
  logic [LANES-1:0] pair_taken;  // the lane's pair was taken in the last cycle

  // The count of the engine's lane is read a cycle ahead, from the counts after this cycle's
  // hand-over, and kept in a register beside the engine's own.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      lane_count[e] <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (inject_lane[e] == 3'(lane)) begin
          if (rst) begin
            lane_count[e] <= '0;
          end else if (accept && offer_hot[lane]) begin
            lane_count[e] <= offer_count;
          end else begin
            lane_count[e] <= packet_count[lane];
          end
        end
      end
    end
  end

  always_comb begin
    drop_match = '0;
    for (int e = 0; e < 2; e++) begin
      looking[e] = armed_valid[e] & armed_last[e] & ~inject_done[e] & ~done_delayed[e] & ~done_later[e];
      now_at[e] = lane_count[e] == armed_packet[e];
      next_at[e] = lane_count[e] == armed_packet_less[e];
      later_at[e] = lane_count[e] == armed_packet_less2[e];
      past_packet[e] = lane_count[e] > armed_packet[e];
      is_drop[e] = armed_action[e] == ACTION_DROP;
      is_change[e] = armed_action[e] inside {ACTION_DATA, ACTION_DATA_LATE, ACTION_ICRC, ACTION_VCRC, ACTION_BAD_END};
      record_free[e] = ~&record_valid[e];
      free_record[e] = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (!record_valid[e][i]) begin
          free_record[e] = 2'(i);
        end
      end
      if (looking[e] && is_drop[e]) begin
        drop_match = drop_match | (armed_hot[e] & ((taking & {LANES{at_behind[e]}}) | (~taking & {LANES{at_packet[e]}})));
      end
    end
  end

  // A pair taken on the engine's lane moves the head's compare on by two. The compare behind
  // the head is left one short then, so in the next cycle a lane that an engine looks at is
  // left out of the pick while its offer is taken.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (PAIRS && accept && offer_pair && |(offer_hot & armed_hot[e])) begin
        at_packet[e] <= later_at[e];
      end else begin
        at_packet[e] <= (accept && |(offer_hot & armed_hot[e])) ? next_at[e] : now_at[e];
      end
      at_behind[e] <= (accept && |(offer_hot & armed_hot[e])) ? later_at[e] : next_at[e];
    end
  end

  // SCRIPT HOLD
  // No packet is picked from the offer of a targeted packet, or an answer, until each engine is
  // looked at again or has no injection due, so that its next injection cannot miss a packet
  // that passes meanwhile. An engine also holds the pick while it waits for a free record. The
  // hold is formed from registers and enters the pick beside the lane enable, which keeps it off
  // the buffer's path through the credit compare.
  logic [1:0] settling;
  logic       hold_later;
  logic       held;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      settling[e] = inject_pending[e] | (inject_valid[e] & ~looking[e])
                  | (looking[e] & is_change[e] & ~record_free[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_later <= 1'b0;
    end else begin
      hold_later <= |settling;
    end
  end

  assign held = |offer_target | |inject_done | hold_later;

  // ROUND ROBIN PICK
  // The pick is kept one-hot up to the offer registers, which saves the decode of a lane number.
  logic [LANES-1:0] last_hot;
  logic             hold;
  logic             pending_entry;
  logic             room;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] above;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] pick_hot;
  logic             pick_valid;
  logic [2:0]       pick_lane;
  logic             pick_drop;
  logic [7:0]       pick_blocks;
  logic [10:0]      pick_granules;
  logic [1:0]       pick_target;
  logic [LANES-1:0][7:0] lane_blocks;
  logic             room_pair;
  logic [LANES-1:0] watched;
  logic [LANES-1:0] pair_ready;
  logic [LANES-1:0] pair_lane;
  logic             pick_pair;
  logic [10:0]      pick_next_granules;
  logic [LANES-1:0][10:0] lane_behind_granules;

  if (PAIRS) begin : g_pair_taken
    always_ff @(posedge clk) begin
      if (rst) begin
        pair_taken <= '0;
      end else begin
        pair_taken <= {LANES{accept & offer_pair}} & offer_hot;
      end
    end
  end else begin : g_pair_never
    assign pair_taken = '0;
  end

  assign hold = offer_valid & ~sched_ready;
  assign pending_entry = offer_valid & ~offer_drop;

  // A pair offer counts two entries, and a pair needs room for two.
  if (PAIRS) begin : g_room_pair
    assign room = 32'(queue_count) + 32'(pending_entry) + 32'(offer_valid & offer_pair) < QUEUE_DEPTH;
    assign room_pair = 32'(queue_count) + 32'(pending_entry) + 32'(offer_valid & offer_pair) + 1 < QUEUE_DEPTH;
  end else begin : g_room_single
    assign room = 32'(queue_count) + 32'(pending_entry) < QUEUE_DEPTH;
    assign room_pair = 1'b0;
  end

  logic [LANES-1:0][10:0] lane_granules;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       lane_fits;

  assign taking = {LANES{accept}} & offer_hot;

  // Both packets of a lane are judged and sized before the hand-over selects one of them.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic       head_fits;
      logic       next_fits;
      logic [7:0] head_blocks;
      logic [7:0] next_blocks;
      logic       view_ready;
      logic [10:0] view_granules;
      logic       behind_ready;
      logic [7:0] view_blocks;
      logic [7:0] behind_blocks;
      head_fits = !credit_none[lane] && pkt_granules[lane] <= credit_limit[lane];
      next_fits = !credit_none[lane] && pkt_next_granules[lane] <= credit_limit[lane];
      head_blocks = 8'((12'(pkt_granules[lane]) + 12'd17) >> 4);
      next_blocks = 8'((12'(pkt_next_granules[lane]) + 12'd17) >> 4);
      lane_granules[lane] = taking[lane] ? pkt_next_granules[lane] : pkt_granules[lane];
      lane_ready[lane] = taking[lane] ? pkt_next_ready[lane] : pkt_ready[lane];
      lane_fits[lane] = taking[lane] ? (offer_drop ? next_fits : credit_ample[lane]) : head_fits;
      lane_blocks[lane] = taking[lane] ? next_blocks : head_blocks;
      eligible[lane] = cfg_tx_enable & ~held & lane_ready[lane] & (drop_match[lane] | (room & lane_fits[lane]));

      // A lane may hand over its head and the packet behind it together while no engine looks
      // at it, so that neither packet can be a drop or a target.
      watched[lane] = 1'b0;
      pair_ready[lane] = 1'b0;
      pair_lane[lane] = 1'b0;
      lane_behind_granules[lane] = pkt_next_granules[lane];
      view_ready = 1'b0;
      view_granules = '0;
      behind_ready = 1'b0;
      view_blocks = '0;
      behind_blocks = '0;
      if (PAIRS) begin
        for (int e = 0; e < 2; e++) begin
          watched[lane] = watched[lane] | (looking[e] & armed_hot[e][lane]);
        end
        pair_ready[lane] = pkt_ready[lane] & pkt_next_ready[lane] & credit_ample[lane] & ~watched[lane] & room_pair;
        pair_lane[lane] = pair_ready[lane] & ~taking[lane];
        if (!taking[lane] && pair_ready[lane]) begin
          lane_blocks[lane] = head_blocks + next_blocks;  // 130 at most, within the offer's 8 bits
        end

        // A lane whose offer is taken is seen from the packet after that offer, the third
        // packet when a pair is taken. Its pair then needs the packet after that as well, and
        // credit for four packets. It may be picked again in the cycle after its pair only
        // while no engine looks at it, since the compares behind its head are stale.
        view_ready = offer_pair ? pkt_third_ready[lane] : pkt_next_ready[lane];
        view_granules = offer_pair ? pkt_third_granules[lane] : pkt_next_granules[lane];
        behind_ready = offer_pair ? pkt_fourth_ready[lane] : pkt_third_ready[lane];
        view_blocks = 8'((12'(view_granules) + 12'd17) >> 4);
        behind_blocks = 8'((12'(offer_pair ? pkt_fourth_granules[lane] : pkt_third_granules[lane]) + 12'd17) >> 4);
        if (taking[lane]) begin
          lane_behind_granules[lane] = offer_pair ? pkt_fourth_granules[lane] : pkt_third_granules[lane];
          if (offer_pair || pair_taken[lane]) begin
            lane_ready[lane] = view_ready;
            lane_granules[lane] = view_granules;
            lane_blocks[lane] = view_blocks;
            lane_fits[lane] = offer_pair ? credit_four[lane] : credit_ample[lane];
            eligible[lane] = cfg_tx_enable & ~held & ~watched[lane] & view_ready & room & lane_fits[lane];
          end
          pair_ready[lane] = view_ready & behind_ready & credit_four[lane] & ~watched[lane] & room_pair;
          pair_lane[lane] = pair_ready[lane];
          if (pair_ready[lane]) begin
            lane_blocks[lane] = view_blocks + behind_blocks;
          end
        end
      end
    end
    above = ~((last_hot << 1) - LANES'(1));
    candidates = |(eligible & above) ? eligible & above : eligible;
    pick_hot = candidates & ~(candidates - LANES'(1));
    pick_valid = |eligible;

    pick_lane = '0;
    pick_drop = 1'b0;
    pick_blocks = '0;
    pick_granules = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick_hot[lane]) begin
        pick_lane = pick_lane | 3'(lane);
        pick_drop = pick_drop | drop_match[lane];
        pick_blocks = pick_blocks | lane_blocks[lane];
        pick_granules = pick_granules | lane_granules[lane];
      end
    end
    pick_pair = |(pick_hot & pair_lane);
    pick_next_granules = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick_hot[lane]) begin
        pick_next_granules = pick_next_granules | (PAIRS ? lane_behind_granules[lane] : pkt_next_granules[lane]);
      end
    end
    for (int e = 0; e < 2; e++) begin
      pick_target[e] = looking[e] & (is_drop[e] | (is_change[e] & record_free[e]))
                     & |(pick_hot & armed_hot[e] & ((taking & {LANES{at_behind[e]}}) | (~taking & {LANES{at_packet[e]}})));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
      last_hot <= LANES'(1) << (LANES - 1);
    end else if (!hold) begin
      offer_valid <= pick_valid;
      if (pick_valid) begin
        last_hot <= pick_hot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      offer_lane <= pick_lane;
      offer_hot <= pick_hot;
      offer_drop <= pick_drop;
      offer_blocks <= pick_blocks;
      offer_granules <= pick_granules;
      offer_target <= pick_target;
    end
  end

  if (PAIRS) begin : g_offer_pair
    always_ff @(posedge clk) begin
      if (!hold) begin
        offer_pair <= pick_pair;
        offer_next_granules <= pick_next_granules;
      end
    end
  end else begin : g_offer_single
    assign offer_pair = 1'b0;
    assign offer_next_granules = '0;
  end

  // PACKET LIST WRITE
  // The mask bytes of an engine that fall within the packet's stored data are found here,
  // where both the length and the offset are at hand.
  logic [1:0]       offer_bad;
  logic [1:0][13:0] offer_room;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      offer_bad[e] = offer_target[e] & (armed_action[e] == ACTION_BAD_END);
      offer_room[e] = {1'b0, offer_granules, 2'd0} - 14'(armed_offset[e]);
      for (int k = 0; k < 4; k++) begin
        push_keep[e][k] = $signed(offer_room[e]) > $signed(14'(k));
      end
    end
  end

  assign push_valid = accept & ~offer_drop;
  assign push_granules = offer_granules;
  assign push_lane = offer_lane;
  assign push_target = offer_target;
  assign push_record = free_record;
  assign push_bad = |offer_bad;
  assign push_pair = accept & offer_pair;
  assign push_next_granules = offer_next_granules;

  // INJECTION ANSWERS
  // Both a drop and a change are answered when the buffer takes the packet. An injection
  // whose packet was taken without it is answered once the lane's count has passed it.
  logic [1:0] done_next;
  logic [1:0] hit_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      done_next[e] = 1'b0;
      hit_next[e] = 1'b0;
      if (accept && offer_target[e]) begin
        done_next[e] = 1'b1;
        hit_next[e] = offer_drop ? is_drop[e] : 1'b1;
      end else if (looking[e] && past_packet[e]) begin
        done_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_done <= '0;
      inject_hit <= '0;
      done_delayed <= '0;
      done_later <= '0;
      dropped <= 1'b0;
    end else begin
      inject_done <= done_next;
      inject_hit <= hit_next;
      done_delayed <= inject_done;
      done_later <= done_delayed;
      dropped <= accept & offer_drop;
    end
  end

  // RECORDS
  // The mask is taken from the engine's inputs, which hold while the injection is armed.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        for (int i = 0; i < 4; i++) begin
          if (accept && !offer_drop && offer_target[e] && free_record[e] == 2'(i)) begin
            record_valid[e][i] <= 1'b1;
          end else if (record_release[e][i]) begin
            record_valid[e][i] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept && !offer_drop && offer_target[e]) begin
        record_action[e][free_record[e]] <= armed_action[e];
        record_offset[e][free_record[e]] <= armed_offset[e];
        record_mask[e][free_record[e]] <= inject_mask[e];
      end
    end
  end

endmodule
