// Take stage of the transmit path: stream take, granule map of the beat and flow control packet contents.
module llx_tx_take
  import llx_pkg::*;
  import llx_tx_pkg::*;
#(
  parameter int CRC_SLOTS = 2,
  localparam int MAX_NEW = 2,
  localparam int WINDOWS = (CRC_SLOTS == 1) ? 2 : 3
) (
  input  logic                              clk,
  input  logic                              rst,

  // PLAN OF THIS BEAT
  input  logic                              plan_valid,
  input  logic                              plan_squash,
  input  logic [1:0]                        plan_cont_kind,
  input  logic [4:0]                        plan_cont_left,
  input  logic                              plan_cont_bad,
  input  logic                              plan_cont_variant,
  input  logic [1:0]                        plan_cont_variant_granule,
  input  logic [4:0]                        plan_fcp_first,
  input  logic [1:0]                        plan_fcp_count,
  input  logic [1:0][2:0]                   plan_fcp_lane,
  input  logic [1:0][11:0]                  plan_fcp_fccl,
  input  logic [4:0]                        plan_cont_take,
  input  logic [MAX_NEW-1:0]                plan_start,
  input  logic [MAX_NEW-1:0][3:0]           plan_position,
  input  logic [MAX_NEW-1:0][4:0]           plan_icrc_end,
  input  logic [MAX_NEW-1:0][4:0]           plan_need,
  input  logic [MAX_NEW-1:0][2:0]           plan_lane,
  input  logic [MAX_NEW-1:0][1:0]           plan_target,
  input  logic [MAX_NEW-1:0][1:0][1:0]      plan_record,
  input  logic [MAX_NEW-1:0][1:0][3:0]      plan_keep,
  input  logic [MAX_NEW-1:0]                plan_bad,
  input  logic [MAX_NEW-1:0][10:0]          plan_granules,

  // SEND STREAM
  input  logic [5:0]                        stream_count,
  output logic [3:0]                        stream_first,
  output logic [4:0]                        stream_second,
  output logic [4:0]                        stream_third,
  output logic [4:0]                        stream_take,

  // FEEDBACK TO THE PLANNER
  output logic                              cut,
  output logic                              commit,
  output logic [1:0]                        commit_count,

  // INJECTION RECORDS
  input  logic [1:0][3:0][3:0]              record_action,
  input  logic [1:0][3:0][11:0]             record_offset,
  input  logic [1:0][3:0][31:0]             record_mask,

  // GRANULE MAP FOR THE ASSEMBLY, IN THE TAKE CYCLE
  output logic [GRANULES-1:0][3:0]          map_kind,
  output logic [GRANULES-1:0]               map_variant,
  output logic [1:0][31:0]                  map_fcp_first,
  output logic [2:0][31:0]                  map_fcp_second,
  output logic [1:0]                        map_xor_valid,
  output logic [1:0]                        map_xor_late,
  output logic [1:0][4:0]                   map_xor_granule,
  output logic [1:0][63:0]                  map_xor_pattern,
  output logic [CRC_SLOTS-1:0][1:0]         map_slot_target,
  output logic [CRC_SLOTS-1:0][1:0][1:0]    map_slot_record,

  // COUNTS
  output logic [LANES-1:0][11:0]            tx_fctbs,
  output logic [1:0]                        packets_started,
  output logic [1:0]                        link_packets
);

  // CHANGE CLASHES
  // The take places one byte change per engine in a beat and carries it into the next. A packet
  // whose change would meet another change of its engine in its beat, carried or of the packet
  // that starts ahead of it, starts in the next beat through the cut. The actions are decoded a
  // cycle ahead, so that the clash reaches the start gates ahead of the stream compare. That is
  // safe because a packet reaches the plan registers one cycle after its record is set, or later.
  logic [1:0]              xor_active;
  logic [1:0][3:0]         record_change;
  logic [1:0][MAX_NEW-1:0] start_change;
  logic [MAX_NEW-1:0]      clash;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int r = 0; r < 4; r++) begin
        record_change[e][r] <= (record_action[e][r] == ACTION_DATA)
                             || (record_action[e][r] == ACTION_DATA_LATE);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int j = 0; j < MAX_NEW; j++) begin
        start_change[e][j] = plan_target[j][e] & record_change[e][plan_record[j][e]];
      end
    end
    for (int j = 0; j < MAX_NEW; j++) begin
      clash[j] = 1'b0;
      for (int e = 0; e < 2; e++) begin
        clash[j] = clash[j] | (start_change[e][j] & xor_active[e]);
        if (j > 0) begin
          clash[j] = clash[j] | (start_change[e][j] & start_change[e][j-1]);
        end
      end
    end
  end

  // AVAILABILITY CUT
  // A new packet starts only if the buffer holds LOOKAHEAD granules of it, or all of it,
  // beyond those that the beat takes before it, so that a packet on the wire never waits.
  // The planner assumed that all planned packets start, so a cut sends the rest of the beat
  // as IDLE and squashes the next plan.
  localparam int LOOKAHEAD = 48;

  logic [MAX_NEW-1:0] available;
  logic [MAX_NEW-1:0] started;
  logic [MAX_NEW:0][4:0] take_at;
  logic [MAX_NEW-1:0][5:0] look;

  assign commit = plan_valid & ~plan_squash;

  always_comb begin
    take_at[0] = plan_cont_take;
    for (int j = 0; j < MAX_NEW; j++) begin
      take_at[j+1] = plan_need[j];
    end
    for (int j = 0; j < MAX_NEW; j++) begin
      look[j] = (plan_granules[j] >= 11'(LOOKAHEAD)) ? 6'(LOOKAHEAD) : 6'(plan_granules[j]);
      available[j] = 7'(stream_count) >= 7'(take_at[j]) + 7'(look[j]);
      started[j] = commit & plan_start[j] & ~clash[j] & available[j];
      if (j > 0) begin
        started[j] = started[j] & started[j-1];
      end
    end
    commit_count = '0;
    for (int j = 0; j < MAX_NEW; j++) begin
      commit_count = commit_count + 2'(started[j]);
    end
    cut = commit & |(plan_start & ~started);
    stream_take = commit ? take_at[commit_count] : 5'd0;

    // The buffer places the stored granules of the first packets of the beat that have some,
    // one a window, from the plan: a cut leaves those granules IDLE.
    if (plan_cont_take != 5'd0) begin
      stream_first = 4'd0;
      stream_second = plan_start[0] ? {1'b0, plan_position[0]} : 5'd16;
      stream_third = (WINDOWS > 2 && plan_start[1]) ? {1'b0, plan_position[1]} : 5'd16;
    end else begin
      stream_first = plan_position[0];
      stream_second = plan_start[1] ? {1'b0, plan_position[1]} : 5'd16;
      stream_third = 5'd16;
    end
  end

  // GRANULE MAP
  logic                              cont_data;
  logic                              cont_link;
  logic [5:0]                        link_end;
  logic [MAX_NEW-1:0][5:0]           packet_end;
  logic [GRANULES-1:0][3:0]          kind;
  logic [GRANULES-1:0]               variant;
  logic [GRANULES-1:0][4:0]          remaining;
  logic [GRANULES-1:0][5:0]          link_index;

  always_comb begin
    cont_data = commit & (plan_cont_kind == CONT_DATA);
    cont_link = commit & (plan_cont_kind == CONT_LINK);
    link_end = {1'b0, plan_fcp_first} + {3'd0, plan_fcp_count, 1'b0};
    for (int j = 0; j < MAX_NEW; j++) begin
      packet_end[j] = {1'b0, plan_icrc_end[j]} + 6'd2;
    end

    for (int g = 0; g < GRANULES; g++) begin
      remaining[g] = plan_cont_left - 5'(g);
      link_index[g] = 6'(g) - {1'b0, plan_fcp_first};
      kind[g] = KIND_IDLE;
      variant[g] = 1'b0;

      if (cont_data && 5'(g) < plan_fcp_first) begin
        if (remaining[g] == 5'd2) begin
          kind[g] = KIND_ICRC;
        end else if (remaining[g] == 5'd1) begin
          kind[g] = plan_cont_bad ? KIND_LAST_BAD : KIND_LAST;
        end else begin
          kind[g] = KIND_BODY;
        end
        variant[g] = plan_cont_variant && g < 3 && plan_cont_variant_granule == 2'(g);
      end else if (cont_link && g == 0) begin
        kind[g] = KIND_LINK_TAIL;
      end else if (commit && 6'(g) >= {1'b0, plan_fcp_first} && 6'(g) < link_end) begin
        if (link_index[g][1]) begin
          kind[g] = link_index[g][0] ? KIND_LINK_END_2 : KIND_LINK_2;
        end else begin
          kind[g] = link_index[g][0] ? KIND_LINK_END : KIND_LINK;
        end
      end

      for (int j = 0; j < MAX_NEW; j++) begin
        if (started[j] && 4'(g) >= plan_position[j] && 6'(g) < packet_end[j]) begin
          if (4'(g) == plan_position[j]) begin
            kind[g] = KIND_START;
          end else if (5'(g) == plan_icrc_end[j]) begin
            kind[g] = KIND_ICRC;
          end else if (6'(g) == packet_end[j] - 6'd1) begin
            kind[g] = plan_bad[j] ? KIND_LAST_BAD : KIND_LAST;
          end else begin
            kind[g] = KIND_BODY;
          end
          variant[g] = 5'(g) == {1'b0, plan_position[j]} + 5'd3;
        end
      end
    end
  end

  // FLOW CONTROL PACKET CONTENTS
  // FCTBS counts the blocks of the packets placed before this beat, which are exactly the
  // packets ahead of the beat's first boundary on the wire.
  logic [LANES-1:0][11:0] placed_blocks;
  logic [1:0][31:0]       link_bytes;
  logic [1:0][15:0]       link_crc;
  logic [1:0][31:0]       link_first;
  logic [1:0][31:0]       link_second;
  logic [31:0]            link_tail;

  for (genvar i = 0; i < 2; i++) begin : g_link
    logic [11:0] fctbs;
    assign fctbs = placed_blocks[plan_fcp_lane[i]];
    // Op 0, FCTBS, VL and FCCL, first byte in bits 7:0
    assign link_bytes[i] = {plan_fcp_fccl[i][7:0], 1'b0, plan_fcp_lane[i], plan_fcp_fccl[i][11:8],
                            fctbs[7:0], 4'h0, fctbs[11:8]};

    llx_lpcrc u_lpcrc (
      .fc_bytes    (link_bytes[i]),
      .lpcrc_bytes (link_crc[i])
    );

    assign link_first[i] = {link_bytes[i][23:0], SYM_SLP};
    assign link_second[i] = {SYM_EGP, link_crc[i], link_bytes[i][31:24]};
  end

  always_ff @(posedge clk) begin
    if (commit && plan_fcp_count != 2'd0 && link_end == 6'd17) begin
      link_tail <= link_second[plan_fcp_count[1]];
    end
  end

  // PLACED BLOCKS
  // The sums for each number of packets started are formed ahead of the availability cut.
  logic [MAX_NEW-1:0][7:0]          start_blocks;
  logic [MAX_NEW:0][LANES-1:0][11:0] placed_after;
  logic [LANES-1:0][11:0]           placed_next;

  assign placed_after[0] = placed_blocks;

  for (genvar j = 0; j < MAX_NEW; j++) begin : g_placed
    assign start_blocks[j] = 8'((12'(plan_granules[j]) + 12'd17) >> 4);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign placed_after[j+1][lane] = placed_after[j][lane] + ((plan_lane[j] == 3'(lane)) ? 12'(start_blocks[j]) : 12'd0);
    end
  end

  assign placed_next = commit_count[1] ? placed_after[2] : (commit_count[0] ? placed_after[1] : placed_after[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_blocks <= '0;
    end else begin
      placed_blocks <= placed_next;
    end
  end

  assign tx_fctbs = placed_blocks;

  // BYTE CHANGES
  // The target of action 1 or 2 is tracked in granules of the beat: its first wire byte lies
  // (offset + 1) bytes after the SDP, so the byte within the granule stays fixed and the
  // granule falls by 16 with each beat after the packet starts. Mask bytes past the packet's
  // stored data are dropped. Each candidate is formed ahead of the cut, which only selects.
  logic [1:0][1:0]               xor_record;
  logic [1:0][11:0]              xor_granule;
  logic [1:0][3:0]               xor_bytes;
  logic [1:0][3:0][12:0]         record_first;
  logic [1:0][MAX_NEW:0][11:0]   candidate_granule;
  logic [1:0][MAX_NEW:0][3:0]    candidate_bytes;
  logic [1:0][MAX_NEW:0][1:0]    candidate_record;
  logic [1:0][MAX_NEW:0]         candidate_change;
  logic [1:0][MAX_NEW:0]         candidate_late;
  logic [1:0][MAX_NEW:0]         candidate_use;
  logic [1:0]                    xor_apply;
  logic [1:0]                    xor_place;
  logic [1:0][11:0]              xor_now;
  logic [1:0][3:0]               xor_now_bytes;
  logic [1:0][1:0]               xor_now_record;
  logic [1:0]                    xor_now_late;
  logic [1:0][63:0]              xor_pattern;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int r = 0; r < 4; r++) begin
        record_first[e][r] = 13'(record_offset[e][r]) + 13'd1;
      end

      candidate_granule[e][0] = xor_granule[e];
      candidate_bytes[e][0] = xor_bytes[e];
      candidate_record[e][0] = xor_record[e];
      for (int j = 0; j < MAX_NEW; j++) begin
        candidate_record[e][j+1] = plan_record[j][e];
        candidate_granule[e][j+1] = 12'(plan_position[j]) + 12'(record_first[e][plan_record[j][e]] >> 2);
        candidate_bytes[e][j+1] = plan_keep[j][e];
      end

      for (int c = 0; c <= MAX_NEW; c++) begin
        candidate_change[e][c] = record_action[e][candidate_record[e][c]] == ACTION_DATA
                               || record_action[e][candidate_record[e][c]] == ACTION_DATA_LATE;
        candidate_late[e][c] = record_action[e][candidate_record[e][c]] == ACTION_DATA_LATE;
      end

      candidate_use[e][0] = xor_active[e];
      for (int j = 0; j < MAX_NEW; j++) begin
        candidate_use[e][j+1] = started[j] && start_change[e][j];
      end

      xor_apply[e] = 1'b0;
      xor_now[e] = xor_granule[e];
      xor_now_bytes[e] = xor_bytes[e];
      xor_now_record[e] = xor_record[e];
      xor_now_late[e] = 1'b0;
      for (int c = 0; c <= MAX_NEW; c++) begin
        if (candidate_use[e][c]) begin
          xor_apply[e] = commit & candidate_change[e][c];
          xor_now[e] = candidate_granule[e][c];
          xor_now_bytes[e] = candidate_bytes[e][c];
          xor_now_record[e] = candidate_record[e][c];
          xor_now_late[e] = candidate_late[e][c];
        end
      end
      xor_pattern[e] = {32'h0, record_mask[e][xor_now_record[e]]
                               & {{8{xor_now_bytes[e][3]}}, {8{xor_now_bytes[e][2]}},
                                  {8{xor_now_bytes[e][1]}}, {8{xor_now_bytes[e][0]}}}}
                       << {record_first[e][xor_now_record[e]][1:0], 3'd0};
      xor_place[e] = xor_apply[e] & ($signed(xor_now[e]) >= -12'sd1) & ($signed(xor_now[e]) <= 12'sd15);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xor_active <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (xor_apply[e]) begin
          xor_active[e] <= $signed(xor_now[e]) >= 12'sd15;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (xor_apply[e]) begin
        xor_record[e] <= xor_now_record[e];
        xor_granule[e] <= xor_now[e] - 12'd16;
        xor_bytes[e] <= xor_now_bytes[e];
      end
    end
  end

  // CRC SLOTS
  // Slots follow the ICRC ends in granule order. Each carries the records of the packet that
  // ends there, so that the insertion can apply actions 3 and 4 and free the records.
  logic                          cont_end;
  logic [MAX_NEW-1:0]            new_end;
  logic [1:0]                    flight_target;
  logic [1:0][1:0]               flight_record;
  logic [1:0]                    flight_target_next;
  logic [1:0][1:0]               flight_record_next;
  logic [CRC_SLOTS-1:0][1:0]     slot_target;
  logic [CRC_SLOTS-1:0][1:0][1:0] slot_record;
  logic [2:0]                    slot;

  always_comb begin
    cont_end = cont_data && plan_cont_left >= 5'd2 && plan_cont_left <= 5'd17;
    for (int j = 0; j < MAX_NEW; j++) begin
      new_end[j] = started[j] && plan_icrc_end[j] <= 5'd15;
    end

    slot_target = '0;
    slot_record = '0;
    slot = 3'd0;
    if (cont_end) begin
      slot_target[0] = flight_target;
      slot_record[0] = flight_record;
      slot = 3'd1;
    end
    for (int j = 0; j < MAX_NEW; j++) begin
      if (new_end[j] && 32'(slot) < CRC_SLOTS) begin
        slot_target[slot] = plan_target[j];
        slot_record[slot] = plan_record[j];
        slot = slot + 3'd1;
      end
    end

    flight_target_next = cont_end ? 2'b00 : flight_target;
    flight_record_next = flight_record;
    for (int j = 0; j < MAX_NEW; j++) begin
      if (started[j] && !new_end[j]) begin
        flight_target_next = plan_target[j];
        flight_record_next = plan_record[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_target <= '0;
    end else begin
      flight_target <= flight_target_next;
    end
  end

  always_ff @(posedge clk) begin
    flight_record <= flight_record_next;
  end

  // MAP
  always_ff @(posedge clk) begin
    if (rst) begin
      packets_started <= '0;
      link_packets <= '0;
    end else begin
      packets_started <= commit_count;
      link_packets <= commit ? plan_fcp_count : 2'd0;
    end
  end

  always_comb begin
    map_kind = kind;
    map_variant = variant;
    map_fcp_first = link_first;
    map_fcp_second = {link_tail, link_second};
    map_xor_valid = xor_place;
    for (int e = 0; e < 2; e++) begin
      map_xor_late[e] = xor_now_late[e];
      map_xor_granule[e] = xor_now[e][4:0];
    end
    map_xor_pattern = xor_pattern;
    map_slot_target = slot_target;
    map_slot_record = slot_record;
  end

  // STREAM CHECK
  // A packet on the wire never waits for its granules.
  stream_underrun: assert property (@(posedge clk) disable iff (rst)
    commit |-> stream_count >= 6'(plan_cont_take));

endmodule
