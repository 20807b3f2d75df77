// Beat planner of the transmit path: packet list, flow control packets due and the layout of each beat.
module llx_tx_plan
  import llx_pkg::*;
  import llx_tx_pkg::*;
#(
  parameter int CRC_SLOTS = 2,
  parameter int QUEUE_DEPTH = 8,
  localparam int POINTER = $clog2(QUEUE_DEPTH),
  localparam int MAX_NEW = 2,
  localparam int LOOKAHEAD = 48,
  localparam int WINDOWS = (CRC_SLOTS == 1) ? 2 : 3,   // packets with stored granules in a take
  localparam int STORED_ENDS = (CRC_SLOTS == 1) ? 1 : 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              beat_request,
  input  logic                              next_request,     // beat_request a cycle ahead
  input  logic [15:0]                       cfg_fc_refresh,
  input  logic [LANES-1:0][11:0]            our_fccl,

  // PACKET LIST WRITE
  input  logic                              push_valid,
  input  logic [10:0]                       push_granules,
  input  logic [2:0]                        push_lane,
  input  logic [1:0]                        push_target,
  input  logic [1:0][1:0]                   push_record,
  input  logic [1:0][3:0]                   push_keep,
  input  logic                              push_bad,
  input  logic                              push_pair,           // a second entry, the packet behind
  input  logic [10:0]                       push_next_granules,
  output logic [POINTER:0]                  queue_count,

  // TAKE STAGE FEEDBACK
  input  logic [6:0]                        stream_ahead,
  input  logic                              cut,
  input  logic                              commit,
  input  logic [1:0]                        commit_count,

  // PLAN OF THE NEXT BEAT
  output logic                              plan_valid,
  output logic                              plan_squash,
  output logic [1:0]                        plan_cont_kind,
  output logic [4:0]                        plan_cont_left,
  output logic                              plan_cont_bad,
  output logic                              plan_cont_variant,
  output logic [1:0]                        plan_cont_variant_granule,
  output logic [4:0]                        plan_fcp_first,
  output logic [1:0]                        plan_fcp_count,
  output logic [1:0][2:0]                   plan_fcp_lane,
  output logic [1:0][11:0]                  plan_fcp_fccl,
  output logic [4:0]                        plan_cont_take,
  output logic [MAX_NEW-1:0]                plan_start,
  output logic [MAX_NEW-1:0][3:0]           plan_position,
  output logic [MAX_NEW-1:0][4:0]           plan_icrc_end,
  output logic [MAX_NEW-1:0][4:0]           plan_need,
  output logic [MAX_NEW-1:0][2:0]           plan_lane,
  output logic [MAX_NEW-1:0][1:0]           plan_target,
  output logic [MAX_NEW-1:0][1:0][1:0]      plan_record,
  output logic [MAX_NEW-1:0][1:0][3:0]      plan_keep,
  output logic [MAX_NEW-1:0]                plan_bad,
  output logic [MAX_NEW-1:0][10:0]          plan_granules
);

  // CONTINUING PACKET
  // The shape of what continues from the last beat is kept in registers, so that the plan
  // starts from it at once: the granules of the beat that it takes, the stored granules that
  // it takes, the granules that it adds to them and whether its ICRC end lies in the beat.
  typedef struct packed {
    logic       data;
    logic       link;
    logic [4:0] granules;
    logic [4:0] take;
    logic [1:0] offset;
    logic       ends;
  } shape_t;

  function automatic shape_t data_shape(logic [10:0] left);
    shape_t shape;
    shape.data = 1'b1;
    shape.link = 1'b0;
    shape.granules = (left >= 11'd16) ? 5'd16 : 5'(left);
    if (left >= 11'd18) begin
      shape.take = 5'd16;
      shape.offset = 2'd0;
    end else if (left >= 11'd2) begin
      shape.take = 5'(left) - 5'd2;
      shape.offset = (left == 11'd17) ? 2'd1 : 2'd2;
    end else begin
      shape.take = 5'd0;
      shape.offset = 2'd1;
    end
    shape.ends = left >= 11'd2 && left <= 11'd17;
    return shape;
  endfunction

  localparam shape_t SHAPE_NONE = '0;
  localparam shape_t SHAPE_LINK = '{data: 1'b0, link: 1'b1, granules: 5'd1, take: 5'd0, offset: 2'd1, ends: 1'b0};

  shape_t      cont;
  logic [10:0] cont_left;
  logic        cont_bad;
  logic        cont_variant;
  logic [1:0]  cont_variant_granule;

  // FLOW CONTROL PACKETS DUE
  // A lane is due every refresh period in turn, and at once when its FCCL has risen by 16
  // blocks or more since its last packet. The turn advances by an eighth of the period, kept
  // in eighths of a cycle so that each lane sees the period itself. The rise is registered,
  // so in the cycle after a lane's packet is placed it still shows the old FCCL and is ignored.
  logic [LANES-1:0][11:0] our_fccl_seen;
  logic [LANES-1:0][11:0] last_fccl;
  logic [LANES-1:0][11:0] fccl_rise;
  logic [LANES-1:0]       urgent;
  logic [LANES-1:0]       placed_before;
  logic [LANES-1:0]       due;
  logic [15:0]            refresh_phase;
  logic [16:0]            refresh_step;
  logic [2:0]             refresh_lane;
  logic                   refresh_now;
  logic [LANES-1:0]       refresh_due;
  logic [15:0]            refresh_period;

  always_ff @(posedge clk) begin
    our_fccl_seen <= our_fccl;
    for (int lane = 0; lane < LANES; lane++) begin
      urgent[lane] <= (|fccl_rise[lane][10:4]) & ~fccl_rise[lane][11];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fccl_rise[lane] = our_fccl_seen[lane] - last_fccl[lane];
    end
    refresh_step = 17'(refresh_phase) + 17'd8;
    refresh_due = refresh_now ? LANES'(1) << refresh_lane : '0;
  end

  // The period is taken a cycle late, and whether the next step reaches it is found a cycle
  // ahead from the period as it will be then, so that the turn leaves a register.
  always_ff @(posedge clk) begin
    refresh_period <= cfg_fc_refresh;
    if (rst) begin
      refresh_phase <= '0;
      refresh_lane <= '0;
      refresh_now <= 17'd8 >= 17'(cfg_fc_refresh);
    end else if (refresh_now) begin
      refresh_phase <= 16'(refresh_step - 17'(refresh_period));
      refresh_lane <= refresh_lane + 3'd1;
      refresh_now <= 18'(refresh_phase) + 18'd16 >= 18'(refresh_period) + 18'(cfg_fc_refresh);
    end else begin
      refresh_phase <= 16'(refresh_step);
      refresh_now <= 18'(refresh_phase) + 18'd16 >= 18'(cfg_fc_refresh);
    end
  end

  // FLOW CONTROL PACKETS PLACED
  // Up to two per beat, at the beat's first packet boundary, taken round robin from the lane
  // after the last one placed. The second granule of the last one may run into the next beat.
  // The count placed is registered, formed a cycle ahead from the request, the flags and the
  // continuing packet as they will stand, so that every term of the plan that it selects
  // starts from a flip-flop.
  logic [2:0]       fcp_next_lane;
  logic [LANES-1:0] due_turned;
  logic [LANES-1:0] first_turned;
  logic [LANES-1:0] rest_turned;
  logic [LANES-1:0] second_turned;
  logic [2:0]       first_offset;
  logic [2:0]       second_offset;
  logic [2:0]       fcp_lane_first;
  logic [2:0]       fcp_lane_second;
  logic [LANES-1:0] due_next;
  logic             due_any_next;
  logic             due_two_next;
  logic [1:0]       fcp_count;
  logic [LANES-1:0] placed;

  function automatic logic [1:0] fcp_count_of(input logic request, input logic due_one, input logic due_two,
                                               input logic [4:0] granules);
    if (request && due_one && granules <= 5'd15) begin
      return (due_two && granules <= 5'd13) ? 2'd2 : 2'd1;
    end
    return 2'd0;
  endfunction

  always_comb begin
    due_turned = LANES'({due, due} >> fcp_next_lane);
    first_turned = due_turned & ~(due_turned - LANES'(1));
    rest_turned = due_turned & ~first_turned;
    second_turned = rest_turned & ~(rest_turned - LANES'(1));
    first_offset = '0;
    second_offset = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_turned[lane]) begin
        first_offset = first_offset | 3'(lane);
      end
      if (second_turned[lane]) begin
        second_offset = second_offset | 3'(lane);
      end
    end
    fcp_lane_first = fcp_next_lane + first_offset;
    fcp_lane_second = fcp_next_lane + second_offset;

    placed = '0;
    if (!cut) begin
      if (fcp_count != 2'd0) begin
        placed[fcp_lane_first] = 1'b1;
      end
      if (fcp_count == 2'd2) begin
        placed[fcp_lane_second] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      due_next[lane] = refresh_due[lane];
      if (!placed[lane]) begin
        due_next[lane] = due_next[lane] | due[lane] | (urgent[lane] & ~placed_before[lane]);
      end
    end
    due_any_next = |due_next;
    due_two_next = |(due_next & (due_next - LANES'(1)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fcp_next_lane <= '0;
    end else if (!cut && fcp_count != 2'd0) begin
      fcp_next_lane <= (fcp_count == 2'd2 ? fcp_lane_second : fcp_lane_first) + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      due <= '0;
      placed_before <= '0;
      last_fccl <= '0;
    end else begin
      due <= due_next;
      placed_before <= placed;
      for (int lane = 0; lane < LANES; lane++) begin
        if (placed[lane]) begin
          last_fccl[lane] <= our_fccl_seen[lane];
        end
      end
    end
  end

  // PACKET LIST
  // Entries keep the wire length in granules saturated at 18, since a packet of 18 or more
  // granules runs past the beat wherever it starts, and the granules that a packet starting at
  // granule 0 leaves for the next beat (stored granules less 14, negative when none). The first
  // two waiting entries are held in registers, so that the plan reads no list entry. At two and
  // three slots a push can add the packet behind as a second entry, with no target or record.
  typedef struct packed {
    logic [10:0]      granules;
    logic [4:0]       span;
    logic [11:0]      beyond;
    logic [2:0]       lane;
    logic [1:0]       target;
    logic [1:0][1:0]  record;
    logic [1:0][3:0]  keep;
    logic             bad;
  } entry_t;

  localparam bit PAIRS = CRC_SLOTS > 1;

  entry_t [QUEUE_DEPTH-1:0]     entry;
  entry_t                       push_entry;
  entry_t                       push_next_entry;
  logic [POINTER:0]             tail;
  logic [POINTER:0]             head;
  logic [POINTER:0]             head_commit;
  logic [POINTER:0]             head_commit_next;
  entry_t [1:0]                 ahead;
  logic [1:0]                   ahead_valid;
  entry_t [1:0]                 following;

  always_comb begin
    push_entry.granules = push_granules;
    push_entry.span = (push_granules >= 11'd16) ? 5'd18 : 5'(push_granules) + 5'd2;
    push_entry.beyond = 12'(push_granules) - 12'd14;
    push_entry.lane = push_lane;
    push_entry.target = push_target;
    push_entry.record = push_record;
    push_entry.keep = push_keep;
    push_entry.bad = push_bad;

    push_next_entry = '0;
    push_next_entry.granules = push_next_granules;
    push_next_entry.span = (push_next_granules >= 11'd16) ? 5'd18 : 5'(push_next_granules) + 5'd2;
    push_next_entry.beyond = 12'(push_next_granules) - 12'd14;
    push_next_entry.lane = push_lane;
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry[tail[POINTER-1:0]] <= push_entry;
    end
    if (PAIRS && push_pair) begin
      entry[POINTER'(tail + 1'b1)] <= push_next_entry;
    end
  end

  assign head_commit_next = commit ? head_commit + (POINTER + 1)'(commit_count) : head_commit;
  assign queue_count = tail - head_commit;

  for (genvar i = 0; i < 2; i++) begin : g_following
    assign following[i] = entry[POINTER'(head + (POINTER + 1)'(i + 2))];
  end

  // NEW PACKETS
  // Each packet inserts exactly two granules against its stored granules, so packet j of the
  // beat starts 2j granules after the stored granules before it. The spans of the packets
  // ahead are summed and turned into bounds apart from the boundary, which comes last. A
  // beat holds the stored granules of as many packets as the transmit buffer shows windows,
  // and as many stored ends as its take can finish.
  logic [4:0]                 boundary;
  logic [MAX_NEW:0][5:0]      span_sum;
  logic [MAX_NEW:0][6:0]      start_bound;
  logic [MAX_NEW:0][6:0]      end_bound;
  logic [MAX_NEW-1:0][11:0]   beyond_sum;
  logic [MAX_NEW:0][5:0]      position;
  logic [MAX_NEW-1:0]         ends_in_beat;
  logic [MAX_NEW-1:0][2:0]    ends_so_far;
  logic [MAX_NEW-1:0]         stored_end;
  logic                       cont_stored;
  logic                       cont_stored_end;
  logic [MAX_NEW-1:0]         stored_room;
  logic [MAX_NEW-1:0]         start;
  logic [MAX_NEW-1:0][5:0]    icrc_end;
  logic [MAX_NEW-1:0][4:0]    need;
  logic [MAX_NEW-1:0][11:0]   beyond;
  // The arrivals, which the buffer's late count decides, are kept as nets and select last,
  // between states that are formed for both and for the first alone.
  (* keep *) logic [MAX_NEW-1:0]         arrived;
  logic [MAX_NEW-1:0][7:0]    arrived_bound;
  logic [MAX_NEW-1:0]         start_other;
  logic [4:0]                 planned_take;
  logic [4:0]                 planned_take_next;
  logic [1:0]                 start_count;
  logic [2:0][4:0]            take_by;
  (* keep *) logic [4:0]                 take_first;
  (* keep *) logic [4:0]                 take_both;

  logic [MAX_NEW-1:0][5:0]    stored_before;
  logic [MAX_NEW-1:0][5:0]    look;

  assign span_sum[0] = '0;
  assign stored_before[0] = {1'b0, cont.take};

  for (genvar j = 0; j < MAX_NEW; j++) begin : g_span
    assign span_sum[j+1] = span_sum[j] + {1'b0, ahead[j].span};
    assign beyond_sum[j] = 12'(span_sum[j]) + ahead[j].beyond;
    assign look[j] = (ahead[j].granules >= 11'(LOOKAHEAD)) ? 6'(LOOKAHEAD) : 6'(ahead[j].granules);
    if (j > 0) begin : g_stored
      assign stored_before[j] = stored_before[j-1] + ((ahead[j-1].granules >= 11'd16) ? 6'd16 : 6'(ahead[j-1].granules));
    end
  end

  // The bounds are compared with the granules of the continuing packet for each number of flow
  // control packets placed, and that number only selects the result.
  logic [2:0][MAX_NEW-1:0]    start_fits;
  logic [2:0][MAX_NEW-1:0]    end_fits;
  logic [2:0][MAX_NEW-1:0]    stored_fits;
  logic [MAX_NEW-1:0]         start_fit;
  // Synthesis would otherwise add the count of flow control packets into one sum ahead of
  // these, which puts the count's compares in front of the adders.
  (* keep *) logic [2:0][MAX_NEW-1:0][11:0] beyond_fits;
  (* keep *) logic [2:0][MAX_NEW-1:0][6:0]  short_fits;
  (* keep *) logic [2:0][MAX_NEW-1:0]       over_fits;
  (* keep *) logic [2:0][MAX_NEW-1:0][4:0]  need_fits;
  logic [2:0][MAX_NEW-1:0]       need_full;
  logic [MAX_NEW-1:0][4:0]       need_part;
  logic [MAX_NEW-1:0]            beyond_long;     // the entry leaves 18 or more from granule 0
  logic [MAX_NEW-1:0][6:0]       beyond_short;    // the sum, where the entry does not
  logic [MAX_NEW-1:0]            beyond_over;     // the sum of a long entry reaches 2048

  always_comb begin
    boundary = cont.granules + {2'd0, fcp_count, 1'b0};

    for (int j = 0; j <= MAX_NEW; j++) begin
      start_bound[j] = 7'd15 - {1'b0, span_sum[j]};
      end_bound[j] = 7'd17 - {1'b0, span_sum[j]};
      position[j] = {1'b0, boundary} + span_sum[j];
    end

    for (int f = 0; f < 3; f++) begin
      for (int j = 0; j < MAX_NEW; j++) begin
        start_fits[f][j] = $signed({2'b00, cont.granules}) <= $signed(start_bound[j] - 7'(2 * f));
        end_fits[f][j] = $signed({2'b00, cont.granules}) <= $signed(end_bound[j+1] - 7'(2 * f));
        stored_fits[f][j] = $signed({2'b00, cont.granules}) <= $signed(end_bound[j+1] - 7'(2 * f) + 7'd1);
      end
    end
    start_fit = fcp_count[1] ? start_fits[2] : (fcp_count[0] ? start_fits[1] : start_fits[0]);
    ends_in_beat = fcp_count[1] ? end_fits[2] : (fcp_count[0] ? end_fits[1] : end_fits[0]);
    stored_end = fcp_count[1] ? stored_fits[2] : (fcp_count[0] ? stored_fits[1] : stored_fits[0]);

    // The granules left beyond the beat are summed for each number of flow control packets.
    // The shape of a packet that runs on needs the sum only up to 18: an entry that leaves 18
    // or more from granule 0 leaves at least as many here, and only its top bits can carry
    // into the sign, so the shape is formed from a narrow sum and a carry.
    // The granules that a start takes from the buffer are those up to its ICRC end, at most 16,
    // less the shift. Below 16 the flow control packets drop out of the difference, so only
    // the bound depends on their number.
    for (int j = 0; j < MAX_NEW; j++) begin
      logic [5:0] reach;
      icrc_end[j] = position[j+1] - 6'd2;
      reach = {1'b0, cont.granules} + span_sum[j+1];
      for (int f = 0; f < 3; f++) begin
        need_full[f][j] = reach + 6'(2 * f) >= 6'd18;
      end
      need_part[j] = 5'(reach) - 5'(cont.offset) - 5'(2 * j + 2);
      for (int f = 0; f < 3; f++) begin
        need_fits[f][j] = need_full[f][j] ? 5'd16 - 5'(cont.offset) - 5'(2 * f) - 5'(2 * j) : need_part[j];
      end
      need[j] = fcp_count[1] ? need_fits[2][j] : (fcp_count[0] ? need_fits[1][j] : need_fits[0][j]);
      beyond_long[j] = !ahead[j].beyond[11] && ahead[j].beyond >= 12'd18;
      for (int f = 0; f < 3; f++) begin
        logic [6:0] added;
        added = 7'(cont.granules) + 7'(2 * f) + 7'(span_sum[j]);
        beyond_fits[f][j] = 12'(cont.granules) + 12'(2 * f) + beyond_sum[j];
        short_fits[f][j] = ahead[j].beyond[6:0] + added;
        over_fits[f][j] = ahead[j].beyond[10:6] == 5'h1F && 7'(ahead[j].beyond[5:0]) + added >= 7'd64;
      end
      beyond[j] = fcp_count[1] ? beyond_fits[2][j] : (fcp_count[0] ? beyond_fits[1][j] : beyond_fits[0][j]);
      beyond_short[j] = fcp_count[1] ? short_fits[2][j] : (fcp_count[0] ? short_fits[1][j] : short_fits[0][j]);
      beyond_over[j] = fcp_count[1] ? over_fits[2][j] : (fcp_count[0] ? over_fits[1][j] : over_fits[0][j]);
    end

    // A packet is planned only with LOOKAHEAD granules of it, or all of it, in the buffer
    // beyond the stored granules of the packets before it in the beat, which a start of the
    // packet takes in this beat. The buffer gives the granules present in the take cycle; the
    // beat in the take stage now is taken as it was planned, since a cut squashes this plan.
    // The window is counted modulo 128, so it also holds when the buffer shows fewer granules
    // than the planned take. The buffer's count comes late: it meets two bounds formed from
    // registers, and every other term of a start is formed apart from it.
    for (int j = 0; j < MAX_NEW; j++) begin
      arrived_bound[j] = 8'(planned_take) + 8'(stored_before[j]) + 8'(look[j]);
      arrived[j] = 8'(stream_ahead) >= arrived_bound[j] || stream_ahead < 7'(planned_take);
    end

    cont_stored = cont.data && cont.take != 5'd0;
    cont_stored_end = cont.data && cont_left >= 11'd3 && cont_left <= 11'd18;

    // Every packet that starts ahead of packet j ends its stored part in the beat.
    for (int j = 0; j < MAX_NEW; j++) begin
      if (STORED_ENDS == 1) begin
        stored_room[j] = !((cont_stored_end || j > 0) && stored_end[j]);
      end else begin
        stored_room[j] = 32'(cont_stored_end) + j + 32'(stored_end[j]) <= STORED_ENDS;
      end
    end

    for (int j = 0; j < MAX_NEW; j++) begin
      ends_so_far[j] = 3'(cont.ends) + 3'(ends_in_beat[j]);
      for (int i = 0; i < j; i++) begin
        ends_so_far[j] = ends_so_far[j] + 3'(ends_in_beat[i]);
      end
      start_other[j] = beat_request && ahead_valid[j] && start_fit[j]
                     && 32'(ends_so_far[j]) <= CRC_SLOTS && 32'(cont.data) + j + 1 <= CRC_SLOTS + 1
                     && 32'(cont_stored) + j + 1 <= WINDOWS
                     && stored_room[j];
      if (j > 0) begin
        start_other[j] = start_other[j] && start_other[j-1];
      end
    end
    start[0] = start_other[0] && arrived[0];
    start[1] = start_other[1] && arrived[0] && arrived[1];

    // Each state that the starts select is formed for every count of starts. The counts with
    // both packets arrived and with the first alone are picked from the other terms, and the
    // arrivals pick between them last.
    start_count = {start[1], start[0] & ~start[1]};
    take_by = {need[1], need[0], cont.take};
    take_first = start_other[0] ? take_by[1] : take_by[0];
    take_both = start_other[1] ? take_by[2] : take_first;
    planned_take_next = arrived[0] ? (arrived[1] ? take_both : take_first) : take_by[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      planned_take <= '0;
    end else begin
      planned_take <= beat_request ? planned_take_next : 5'd0;
    end
  end

  // ENTRIES AHEAD
  // A cut returns to the entries of the beat in the take stage: those it planned, and the one
  // after them, which the shift of that plan put first. The next entries, their flags and the
  // head are formed for each number of starts, and the starts, which come late, only select.
  entry_t [MAX_NEW-1:0]       planned_entry;
  logic [1:0]                 planned_count;
  logic [POINTER:0]           waiting;
  logic [POINTER:0]           waiting_after_cut;
  entry_t [1:0]               cut_shifted;
  logic [2:0][POINTER:0]      waiting_by;
  entry_t [2:0][1:0]          ahead_by;
  logic [2:0][1:0]            ahead_valid_by;
  logic [2:0][POINTER:0]      head_by;
  (* keep *) entry_t [1:0]               ahead_first;
  (* keep *) entry_t [1:0]               ahead_both;
  (* keep *) logic [1:0]                 ahead_valid_first;
  (* keep *) logic [1:0]                 ahead_valid_both;
  (* keep *) logic [POINTER:0]           head_first;
  (* keep *) logic [POINTER:0]           head_both;

  always_comb begin
    waiting = tail - head;
    waiting_after_cut = tail - head_commit_next;
    cut_shifted[0] = (commit_count == 2'd0) ? planned_entry[0] : planned_entry[1];
    cut_shifted[1] = (planned_count == 2'd2 && commit_count == 2'd0) ? planned_entry[1] : ahead[0];

    for (int n = 0; n < 3; n++) begin
      entry_t [1:0] shifted;
      case (n)
        0: shifted = ahead;
        1: shifted = {following[0], ahead[1]};
        default: shifted = following;
      endcase
      if (cut) begin
        shifted = cut_shifted;
        waiting_by[n] = waiting_after_cut;
        head_by[n] = head_commit_next;
      end else begin
        waiting_by[n] = waiting - (POINTER + 1)'(n);
        head_by[n] = head + (POINTER + 1)'(n);
      end
      for (int i = 0; i < 2; i++) begin
        ahead_by[n][i] = (push_valid && waiting_by[n] == (POINTER + 1)'(i)) ? push_entry : shifted[i];
        ahead_valid_by[n][i] = waiting_by[n] + (POINTER + 1)'(push_valid) > (POINTER + 1)'(i);
        if (PAIRS) begin
          if (push_pair && waiting_by[n] + 1'b1 == (POINTER + 1)'(i)) begin
            ahead_by[n][i] = push_next_entry;
          end
          ahead_valid_by[n][i] = waiting_by[n] + (POINTER + 1)'(push_valid) + (POINTER + 1)'(push_pair)
                                 > (POINTER + 1)'(i);
        end
      end
    end

    ahead_first = start_other[0] ? ahead_by[1] : ahead_by[0];
    ahead_both = start_other[1] ? ahead_by[2] : ahead_first;
    ahead_valid_first = start_other[0] ? ahead_valid_by[1] : ahead_valid_by[0];
    ahead_valid_both = start_other[1] ? ahead_valid_by[2] : ahead_valid_first;
    head_first = start_other[0] ? head_by[1] : head_by[0];
    head_both = start_other[1] ? head_by[2] : head_first;
  end

  always_ff @(posedge clk) begin
    ahead <= arrived[0] ? (arrived[1] ? ahead_both : ahead_first) : ahead_by[0];
    if (beat_request) begin
      planned_entry <= ahead;
      planned_count <= start_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      head_commit <= '0;
      ahead_valid <= '0;
    end else begin
      if (PAIRS && push_pair) begin
        tail <= tail + (POINTER + 1)'(2);
      end else if (push_valid) begin
        tail <= tail + 1'b1;
      end
      head <= arrived[0] ? (arrived[1] ? head_both : head_first) : head_by[0];
      head_commit <= head_commit_next;
      ahead_valid <= arrived[0] ? (arrived[1] ? ahead_valid_both : ahead_valid_first)
                                : ahead_valid_by[0];
    end
  end

  // NEXT STATE
  // A cut replaces the state with a plain boundary at the first packet that did not start, and
  // the beat planned in the same cycle goes out empty. The next state is formed for each number
  // of starts, as the entries ahead are.
  shape_t [2:0]      cont_by;
  logic [2:0][10:0]  cont_left_by;
  logic [2:0]        cont_bad_by;
  logic [2:0]        cont_variant_by;
  logic [2:0][1:0]   cont_variant_granule_by;
  (* keep *) shape_t            cont_first;
  (* keep *) shape_t            cont_both;
  (* keep *) logic [10:0]       cont_left_first;
  (* keep *) logic [10:0]       cont_left_both;
  (* keep *) logic              cont_bad_first;
  (* keep *) logic              cont_bad_both;
  (* keep *) logic              cont_variant_first;
  (* keep *) logic              cont_variant_both;
  (* keep *) logic [1:0]        cont_variant_granule_first;
  (* keep *) logic [1:0]        cont_variant_granule_both;

  always_comb begin
    cont_by[0] = SHAPE_NONE;
    cont_left_by[0] = cont_left;
    cont_bad_by[0] = cont_bad;
    cont_variant_by[0] = 1'b0;
    cont_variant_granule_by[0] = '0;
    if (cont.data && cont_left >= 11'd17) begin
      cont_by[0] = data_shape(cont_left - 11'd16);
      cont_left_by[0] = cont_left - 11'd16;
    end else if (boundary == 5'd17) begin
      cont_by[0] = SHAPE_LINK;
    end
    for (int j = 0; j < MAX_NEW; j++) begin
      cont_by[j+1] = SHAPE_NONE;
      if (beyond_long[j]) begin
        if (!beyond_over[j]) begin
          cont_by[j+1] = data_shape(11'd18);
        end
      end else if (!beyond_short[j][6] && beyond_short[j] != 7'd0) begin
        cont_by[j+1] = data_shape(11'(beyond_short[j]));
      end
      cont_left_by[j+1] = beyond[j][10:0];
      cont_bad_by[j+1] = ahead[j].bad;
      cont_variant_by[j+1] = position[j] >= 6'd13;
      cont_variant_granule_by[j+1] = 2'(position[j] + 6'd3);
    end

    cont_first = start_other[0] ? cont_by[1] : cont_by[0];
    cont_both = start_other[1] ? cont_by[2] : cont_first;
    cont_left_first = start_other[0] ? cont_left_by[1] : cont_left_by[0];
    cont_left_both = start_other[1] ? cont_left_by[2] : cont_left_first;
    cont_bad_first = start_other[0] ? cont_bad_by[1] : cont_bad_by[0];
    cont_bad_both = start_other[1] ? cont_bad_by[2] : cont_bad_first;
    cont_variant_first = start_other[0] ? cont_variant_by[1] : cont_variant_by[0];
    cont_variant_both = start_other[1] ? cont_variant_by[2] : cont_variant_first;
    cont_variant_granule_first = start_other[0] ? cont_variant_granule_by[1] : cont_variant_granule_by[0];
    cont_variant_granule_both = start_other[1] ? cont_variant_granule_by[2] : cont_variant_granule_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cont <= SHAPE_NONE;
    end else if (cut) begin
      cont <= SHAPE_NONE;
    end else if (beat_request) begin
      cont <= arrived[0] ? (arrived[1] ? cont_both : cont_first) : cont_by[0];
    end
  end

  // The count of the next beat is formed for each state that the continuing packet can take,
  // and the late arrivals select last, as for the state itself.
  logic             request_coming;
  logic [1:0]       fcp_count_hold;
  logic [1:0]       fcp_count_none;
  logic [2:0][1:0]  fcp_count_by;
  logic [1:0]       fcp_count_first;
  logic [1:0]       fcp_count_both;

  always_comb begin
    request_coming = next_request && !rst;
    fcp_count_hold = fcp_count_of(request_coming, due_any_next, due_two_next, cont.granules);
    fcp_count_none = fcp_count_of(request_coming, due_any_next, due_two_next, SHAPE_NONE.granules);
    for (int n = 0; n < 3; n++) begin
      fcp_count_by[n] = fcp_count_of(request_coming, due_any_next, due_two_next, cont_by[n].granules);
    end
    fcp_count_first = start_other[0] ? fcp_count_by[1] : fcp_count_by[0];
    fcp_count_both = start_other[1] ? fcp_count_by[2] : fcp_count_first;
  end

  always_ff @(posedge clk) begin
    if (rst || cut) begin
      fcp_count <= fcp_count_none;
    end else if (beat_request) begin
      fcp_count <= arrived[0] ? (arrived[1] ? fcp_count_both : fcp_count_first) : fcp_count_by[0];
    end else begin
      fcp_count <= fcp_count_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_request && !cut) begin
      cont_left <= arrived[0] ? (arrived[1] ? cont_left_both : cont_left_first)
                              : cont_left_by[0];
      cont_bad <= arrived[0] ? (arrived[1] ? cont_bad_both : cont_bad_first)
                             : cont_bad_by[0];
      cont_variant <= arrived[0] ? (arrived[1] ? cont_variant_both : cont_variant_first)
                                 : cont_variant_by[0];
      cont_variant_granule <= arrived[0] ? (arrived[1] ? cont_variant_granule_both : cont_variant_granule_first)
                                         : cont_variant_granule_by[0];
    end
  end

  // PLAN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
      plan_squash <= 1'b0;
      plan_start <= '0;
    end else begin
      plan_valid <= beat_request;
      plan_squash <= cut;
      plan_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    plan_cont_kind <= cont.link ? CONT_LINK : (cont.data ? CONT_DATA : 2'd0);
    plan_cont_left <= (cont_left >= 11'd18) ? 5'd18 : 5'(cont_left);
    plan_cont_bad <= cont_bad;
    plan_cont_variant <= cont_variant;
    plan_cont_variant_granule <= cont_variant_granule;
    plan_fcp_first <= cont.granules;
    plan_fcp_count <= fcp_count;
    plan_fcp_lane <= {fcp_lane_second, fcp_lane_first};
    plan_fcp_fccl <= {our_fccl_seen[fcp_lane_second], our_fccl_seen[fcp_lane_first]};
    plan_cont_take <= cont.take;
    for (int j = 0; j < MAX_NEW; j++) begin
      plan_position[j] <= position[j][3:0];
      plan_icrc_end[j] <= (icrc_end[j] >= 6'd31) ? 5'd31 : icrc_end[j][4:0];
      plan_need[j] <= need[j];
      plan_lane[j] <= ahead[j].lane;
      plan_target[j] <= ahead[j].target;
      plan_record[j] <= ahead[j].record;
      plan_keep[j] <= ahead[j].keep;
      plan_bad[j] <= ahead[j].bad;
      plan_granules[j] <= ahead[j].granules;
    end
  end

endmodule
