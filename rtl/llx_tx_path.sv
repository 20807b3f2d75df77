// Transmit path: lane scheduler, beat assembly, CRCs, injections and the fixed-latency stages to the PCS.
module llx_tx_path
  import llx_pkg::*;
  import llx_crc_pkg::*;
#(
  parameter int CRC_SLOTS = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              port_reset,  // rst for the port valid alone

  // PCS TRANSMIT
  input  logic                              pcs_tx_req,
  output logic                              pcs_tx_valid,
  output logic [511:0]                      pcs_tx_data,
  output logic [63:0]                       pcs_tx_ctrl,

  // CONFIGURATION
  input  logic                              cfg_tx_enable,
  input  logic [15:0]                       cfg_fc_refresh,

  // TRANSMIT BUFFER
  input  logic [LANES-1:0]                  pkt_ready,
  input  logic [LANES-1:0][10:0]            pkt_granules,
  // the packets behind the head: the next one, and at two and three slots also the third and fourth
  input  logic [LANES-1:0][(CRC_SLOTS > 1 ? 3 : 1)-1:0]       pkt_next_ready,
  input  logic [LANES-1:0][(CRC_SLOTS > 1 ? 3 : 1)-1:0][10:0] pkt_next_granules,
  output logic                              sched_valid,
  input  logic                              sched_ready,
  output logic [2:0]                        sched_lane,
  output logic                              sched_drop,
  output logic                              sched_pair,
  input  logic [511:0]                      stream_data,
  input  logic [5:0]                        stream_count,
  input  logic [6:0]                        stream_ahead,
  output logic [3:0]                        stream_first,
  output logic [4:0]                        stream_second,
  output logic [4:0]                        stream_third,
  output logic [4:0]                        stream_take,

  // CREDITS
  input  logic [LANES-1:0][11:0]            dev_fccl,
  input  logic [LANES-1:0]                  dev_fccl_valid,
  input  logic [LANES-1:0][11:0]            our_fccl,
  output logic [LANES-1:0][11:0]            tx_credit,
  output logic [LANES-1:0][11:0]            tx_fctbs,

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

  // CAPTURE TAP
  output logic                              cap_valid,
  output logic [511:0]                      cap_data,
  output logic [15:0]                       cap_start,

  output logic [3:0][3:0]                   stat
);

  // The packet list keeps up with the transmit buffer's send queue, which holds sixteen packets
  // ahead of the wire, or 32 with pairs.
  localparam int QUEUE_DEPTH = (CRC_SLOTS == 1) ? 16 : 32;
  localparam int POINTER = $clog2(QUEUE_DEPTH);
  localparam int MAX_NEW = 2;

  // Registers from the take cycle to the output: assembly, CRC stage, CRC_LATENCY delay stages,
  // insertion, pad stages, capture register and port register.
  localparam int PAD_STAGES = TX_BUFFER_LATENCY - TX_CAP_DELAY - CRC_LATENCY - 4;

  // Registers before the plan register, which starts the take cycle: the boundary register
  // and a delay stage.
  localparam int REQUEST_STAGES = TX_REQ_LATENCY - TX_BUFFER_LATENCY;

  // REQUEST PIPELINE
  logic [REQUEST_STAGES-1:0] request;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
    end else begin
      request <= REQUEST_STAGES'({request, pcs_tx_req});
    end
  end

  // SCHEDULER
  logic [POINTER:0]        queue_count;
  logic                    push_valid;
  logic [10:0]             push_granules;
  logic [2:0]              push_lane;
  logic [1:0]              push_target;
  logic [1:0][1:0]         push_record;
  logic [1:0][3:0]         push_keep;
  logic                    push_bad;
  logic                    push_pair;
  logic [10:0]             push_next_granules;
  logic [1:0][3:0][3:0]    record_action;
  logic [1:0][3:0][11:0]   record_offset;
  logic [1:0][3:0][31:0]   record_mask;
  logic [1:0][3:0]         record_release;
  logic                    dropped;

  logic [LANES-1:0]        next_ready;
  logic [LANES-1:0][10:0]  next_granules;
  logic [LANES-1:0]        third_ready;
  logic [LANES-1:0][10:0]  third_granules;
  logic [LANES-1:0]        fourth_ready;
  logic [LANES-1:0][10:0]  fourth_granules;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shown
    assign next_ready[lane] = pkt_next_ready[lane][0];
    assign next_granules[lane] = pkt_next_granules[lane][0];
    if (CRC_SLOTS > 1) begin : g_deep
      assign third_ready[lane] = pkt_next_ready[lane][1];
      assign third_granules[lane] = pkt_next_granules[lane][1];
      assign fourth_ready[lane] = pkt_next_ready[lane][2];
      assign fourth_granules[lane] = pkt_next_granules[lane][2];
    end else begin : g_next
      assign third_ready[lane] = 1'b0;
      assign third_granules[lane] = '0;
      assign fourth_ready[lane] = 1'b0;
      assign fourth_granules[lane] = '0;
    end
  end

  llx_tx_sched #(.QUEUE_DEPTH(QUEUE_DEPTH), .PAIRS(CRC_SLOTS > 1)) u_sched (
    .clk            (clk),
    .rst            (rst),
    .cfg_tx_enable  (cfg_tx_enable),
    .pkt_ready      (pkt_ready),
    .pkt_granules   (pkt_granules),
    .pkt_next_ready    (next_ready),
    .pkt_next_granules (next_granules),
    .pkt_third_ready     (third_ready),
    .pkt_third_granules  (third_granules),
    .pkt_fourth_ready    (fourth_ready),
    .pkt_fourth_granules (fourth_granules),
    .sched_valid    (sched_valid),
    .sched_ready    (sched_ready),
    .sched_lane     (sched_lane),
    .sched_drop     (sched_drop),
    .sched_pair     (sched_pair),
    .dev_fccl       (dev_fccl),
    .dev_fccl_valid (dev_fccl_valid),
    .tx_credit      (tx_credit),
    .queue_count    (queue_count),
    .push_valid     (push_valid),
    .push_granules  (push_granules),
    .push_lane      (push_lane),
    .push_target    (push_target),
    .push_record    (push_record),
    .push_keep      (push_keep),
    .push_bad       (push_bad),
    .push_pair      (push_pair),
    .push_next_granules (push_next_granules),
    .inject_valid   (inject_valid),
    .inject_lane    (inject_lane),
    .inject_packet  (inject_packet),
    .inject_offset  (inject_offset),
    .inject_action  (inject_action),
    .inject_mask    (inject_mask),
    .inject_done    (inject_done),
    .inject_hit     (inject_hit),
    .inject_pending (inject_pending),
    .record_action  (record_action),
    .record_offset  (record_offset),
    .record_mask    (record_mask),
    .record_release (record_release),
    .dropped        (dropped)
  );

  // PLANNER
  logic                          cut;
  logic                          commit;
  logic [1:0]                    commit_count;
  logic                          plan_valid;
  logic                          plan_squash;
  logic [1:0]                    plan_cont_kind;
  logic [4:0]                    plan_cont_left;
  logic                          plan_cont_bad;
  logic                          plan_cont_variant;
  logic [1:0]                    plan_cont_variant_granule;
  logic [4:0]                    plan_fcp_first;
  logic [1:0]                    plan_fcp_count;
  logic [1:0][2:0]               plan_fcp_lane;
  logic [1:0][11:0]              plan_fcp_fccl;
  logic [4:0]                    plan_cont_take;
  logic [MAX_NEW-1:0]            plan_start;
  logic [MAX_NEW-1:0][3:0]       plan_position;
  logic [MAX_NEW-1:0][4:0]       plan_icrc_end;
  logic [MAX_NEW-1:0][4:0]       plan_need;
  logic [MAX_NEW-1:0][2:0]       plan_lane;
  logic [MAX_NEW-1:0][1:0]       plan_target;
  logic [MAX_NEW-1:0][1:0][1:0]  plan_record;
  logic [MAX_NEW-1:0][1:0][3:0]  plan_keep;
  logic [MAX_NEW-1:0]            plan_bad;
  logic [MAX_NEW-1:0][10:0]      plan_granules;

  llx_tx_plan #(.CRC_SLOTS(CRC_SLOTS), .QUEUE_DEPTH(QUEUE_DEPTH)) u_plan (
    .clk                       (clk),
    .rst                       (rst),
    .beat_request              (request[REQUEST_STAGES-1]),
    .next_request              (request[REQUEST_STAGES-2]),
    .cfg_fc_refresh            (cfg_fc_refresh),
    .our_fccl                  (our_fccl),
    .push_valid                (push_valid),
    .push_granules             (push_granules),
    .push_lane                 (push_lane),
    .push_target               (push_target),
    .push_record               (push_record),
    .push_keep                 (push_keep),
    .push_bad                  (push_bad),
    .push_pair                 (push_pair),
    .push_next_granules        (push_next_granules),
    .queue_count               (queue_count),
    .stream_ahead              (stream_ahead),
    .cut                       (cut),
    .commit                    (commit),
    .commit_count              (commit_count),
    .plan_valid                (plan_valid),
    .plan_squash               (plan_squash),
    .plan_cont_kind            (plan_cont_kind),
    .plan_cont_left            (plan_cont_left),
    .plan_cont_bad             (plan_cont_bad),
    .plan_cont_variant         (plan_cont_variant),
    .plan_cont_variant_granule (plan_cont_variant_granule),
    .plan_fcp_first            (plan_fcp_first),
    .plan_fcp_count            (plan_fcp_count),
    .plan_fcp_lane             (plan_fcp_lane),
    .plan_fcp_fccl             (plan_fcp_fccl),
    .plan_cont_take            (plan_cont_take),
    .plan_start                (plan_start),
    .plan_position             (plan_position),
    .plan_icrc_end             (plan_icrc_end),
    .plan_need                 (plan_need),
    .plan_lane                 (plan_lane),
    .plan_target               (plan_target),
    .plan_record               (plan_record),
    .plan_keep                 (plan_keep),
    .plan_bad                  (plan_bad),
    .plan_granules             (plan_granules)
  );

  // TAKE STAGE
  logic [GRANULES-1:0][3:0]      map_kind;
  logic [GRANULES-1:0]           map_variant;
  logic [1:0][31:0]              map_fcp_first;
  logic [2:0][31:0]              map_fcp_second;
  logic [1:0]                    map_xor_valid;
  logic [1:0]                    map_xor_late;
  logic [1:0][4:0]               map_xor_granule;
  logic [1:0][63:0]              map_xor_pattern;
  logic [CRC_SLOTS-1:0][1:0]     map_slot_target;
  logic [CRC_SLOTS-1:0][1:0][1:0] map_slot_record;
  logic [1:0]                    packets_started;
  logic [1:0]                    link_packets;

  llx_tx_take #(.CRC_SLOTS(CRC_SLOTS)) u_take (
    .clk                       (clk),
    .rst                       (rst),
    .plan_valid                (plan_valid),
    .plan_squash               (plan_squash),
    .plan_cont_kind            (plan_cont_kind),
    .plan_cont_left            (plan_cont_left),
    .plan_cont_bad             (plan_cont_bad),
    .plan_cont_variant         (plan_cont_variant),
    .plan_cont_variant_granule (plan_cont_variant_granule),
    .plan_fcp_first            (plan_fcp_first),
    .plan_fcp_count            (plan_fcp_count),
    .plan_fcp_lane             (plan_fcp_lane),
    .plan_fcp_fccl             (plan_fcp_fccl),
    .plan_cont_take            (plan_cont_take),
    .plan_start                (plan_start),
    .plan_position             (plan_position),
    .plan_icrc_end             (plan_icrc_end),
    .plan_need                 (plan_need),
    .plan_lane                 (plan_lane),
    .plan_target               (plan_target),
    .plan_record               (plan_record),
    .plan_keep                 (plan_keep),
    .plan_bad                  (plan_bad),
    .plan_granules             (plan_granules),
    .stream_count              (stream_count),
    .stream_first              (stream_first),
    .stream_second             (stream_second),
    .stream_third              (stream_third),
    .stream_take               (stream_take),
    .cut                       (cut),
    .commit                    (commit),
    .commit_count              (commit_count),
    .record_action             (record_action),
    .record_offset             (record_offset),
    .record_mask               (record_mask),
    .map_kind                  (map_kind),
    .map_variant               (map_variant),
    .map_fcp_first             (map_fcp_first),
    .map_fcp_second            (map_fcp_second),
    .map_xor_valid             (map_xor_valid),
    .map_xor_late              (map_xor_late),
    .map_xor_granule           (map_xor_granule),
    .map_xor_pattern           (map_xor_pattern),
    .map_slot_target           (map_slot_target),
    .map_slot_record           (map_slot_record),
    .tx_fctbs                  (tx_fctbs),
    .packets_started           (packets_started),
    .link_packets              (link_packets)
  );

  // ASSEMBLY
  logic                          crc_in_valid;
  logic [511:0]                  crc_in_icrc;
  logic [511:0]                  crc_in_vcrc;
  logic [15:0]                   crc_in_start;
  logic [15:0]                   crc_in_end;
  logic                          wire_valid;
  logic [511:0]                  wire_data;
  logic [31:0]                   wire_code;
  logic [CRC_SLOTS-1:0][1:0]     wire_slot_target;
  logic [CRC_SLOTS-1:0][1:0][1:0] wire_slot_record;

  llx_tx_assemble #(.CRC_SLOTS(CRC_SLOTS)) u_assemble (
    .clk              (clk),
    .rst              (rst),
    .take_valid       (plan_valid),
    .take_commit      (commit),
    .stream_data      (stream_data),
    .map_kind         (map_kind),
    .map_variant      (map_variant),
    .map_fcp_first    (map_fcp_first),
    .map_fcp_second   (map_fcp_second),
    .map_xor_valid    (map_xor_valid),
    .map_xor_late     (map_xor_late),
    .map_xor_granule  (map_xor_granule),
    .map_xor_pattern  (map_xor_pattern),
    .map_slot_target  (map_slot_target),
    .map_slot_record  (map_slot_record),
    .crc_valid        (crc_in_valid),
    .crc_icrc_data    (crc_in_icrc),
    .crc_vcrc_data    (crc_in_vcrc),
    .crc_start        (crc_in_start),
    .crc_end          (crc_in_end),
    .wire_valid       (wire_valid),
    .wire_data        (wire_data),
    .wire_code        (wire_code),
    .wire_slot_target (wire_slot_target),
    .wire_slot_record (wire_slot_record)
  );

  // CRC ENGINE
  logic [CRC_SLOTS-1:0]          crc_out_valid;
  logic [CRC_SLOTS-1:0][3:0]     crc_out_granule;
  logic [CRC_SLOTS-1:0][31:0]    crc_out_icrc;
  logic [CRC_SLOTS-1:0][15:0]    crc_out_vcrc_state;

  llx_crc_engine #(.CRC_SLOTS(CRC_SLOTS)) u_crc (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (crc_in_valid),
    .in_icrc_data   (crc_in_icrc),
    .in_vcrc_data   (crc_in_vcrc),
    .in_start       (crc_in_start),
    .in_end         (crc_in_end),
    .out_valid      (crc_out_valid),
    .out_granule    (crc_out_granule),
    .out_icrc       (crc_out_icrc),
    .out_vcrc_state (crc_out_vcrc_state)
  );

  // CRC DELAY STAGES
  // From here on each stage holds the complement of the stage before, so that it loads
  // straight from that register's output: the library's registers have an inverting output
  // only. The control symbols travel as a code of two bits a granule, {end, start}, with 3 for
  // IDLE, and are spread to the four control flags at the port.
  logic [CRC_LATENCY:0]                     delay_valid;
  logic [CRC_LATENCY:0][543:0]              delay_beat;
  logic [CRC_LATENCY:0][CRC_SLOTS-1:0][1:0] delay_slot_target;
  logic [CRC_LATENCY:0][CRC_SLOTS-1:0][1:0][1:0] delay_slot_record;
  logic [543:0]                             delayed_beat;

  assign delay_valid[0] = wire_valid;
  assign delay_beat[0] = {wire_code, wire_data};
  assign delay_slot_target[0] = wire_slot_target;
  assign delay_slot_record[0] = wire_slot_record;

  for (genvar i = 1; i <= CRC_LATENCY; i++) begin : g_delay
    always_ff @(posedge clk) begin
      if (rst) begin
        delay_valid[i] <= 1'b0;
      end else begin
        delay_valid[i] <= delay_valid[i-1];
      end
    end

    always_ff @(posedge clk) begin
      delay_beat[i] <= ~delay_beat[i-1];
      delay_slot_target[i] <= delay_slot_target[i-1];
      delay_slot_record[i] <= delay_slot_record[i-1];
    end
  end

  assign delayed_beat = (CRC_LATENCY % 2 == 1) ? ~delay_beat[CRC_LATENCY] : delay_beat[CRC_LATENCY];

  // The ICRC and VCRC changes of actions 3 and 4 are read from the records one stage ahead of
  // the insertion, to keep the record lookup out of the VCRC finish.
  logic [CRC_SLOTS-1:0][31:0] icrc_change_next;
  logic [CRC_SLOTS-1:0][15:0] vcrc_change_next;
  logic [CRC_SLOTS-1:0][31:0] icrc_change;
  logic [CRC_SLOTS-1:0][15:0] vcrc_change;

  always_comb begin
    for (int s = 0; s < CRC_SLOTS; s++) begin
      icrc_change_next[s] = '0;
      vcrc_change_next[s] = '0;
      for (int e = 0; e < 2; e++) begin
        if (delay_slot_target[CRC_LATENCY-1][s][e]
            && record_action[e][delay_slot_record[CRC_LATENCY-1][s][e]] == ACTION_ICRC) begin
          icrc_change_next[s] = icrc_change_next[s] ^ record_mask[e][delay_slot_record[CRC_LATENCY-1][s][e]];
        end
        if (delay_slot_target[CRC_LATENCY-1][s][e]
            && record_action[e][delay_slot_record[CRC_LATENCY-1][s][e]] == ACTION_VCRC) begin
          vcrc_change_next[s] = vcrc_change_next[s] ^ record_mask[e][delay_slot_record[CRC_LATENCY-1][s][e]][15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    icrc_change <= icrc_change_next;
    vcrc_change <= vcrc_change_next;
  end

  // CRC INSERTION
  // The insertion register holds the complement of the beat, which the pad stages, the capture
  // register and the port register then alternate, so that the capture register holds the
  // complement and its output is the tap. One inverter per bit is left, at the port.
  logic                          filled_valid;
  logic [543:0]                  filled_beat_n;
  logic [1:0]                    corrupted;

  llx_tx_insert #(.CRC_SLOTS(CRC_SLOTS)) u_insert (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (delay_valid[CRC_LATENCY]),
    .in_data        (delayed_beat[511:0]),
    .in_code        (delayed_beat[543:512]),
    .in_slot_target (delay_slot_target[CRC_LATENCY]),
    .in_slot_record (delay_slot_record[CRC_LATENCY]),
    .crc_valid      (crc_out_valid),
    .crc_granule    (crc_out_granule),
    .crc_icrc       (crc_out_icrc),
    .crc_vcrc_state (crc_out_vcrc_state),
    .in_icrc_change (icrc_change),
    .in_vcrc_change (vcrc_change),
    .record_release (record_release),
    .corrupted      (corrupted),
    .out_valid      (filled_valid),
    .out_beat_n     (filled_beat_n)
  );

  // PAD STAGES
  // These stages only make the latency from the buffer read to the port exact. They load on
  // every cycle, since a hold mux would cost a cell per bit.
  localparam int TAP_STAGES = PAD_STAGES + 1;

  logic [TAP_STAGES:0]           pad_valid;
  logic [TAP_STAGES:0][543:0]    pad_beat;
  logic [543:0]                  padded_beat;
  logic [543:0]                  cap_beat_n;
  logic [15:0]                   start_next;

  assign pad_valid[0] = filled_valid;
  assign pad_beat[0] = filled_beat_n;

  for (genvar i = 1; i <= TAP_STAGES; i++) begin : g_pad
    always_ff @(posedge clk) begin
      if (rst) begin
        pad_valid[i] <= 1'b0;
      end else begin
        pad_valid[i] <= pad_valid[i-1];
      end
    end

    always_ff @(posedge clk) begin
      pad_beat[i] <= ~pad_beat[i-1];
    end
  end

  // The last stage is the capture register. With an odd count of pad stages it holds the
  // complement of the beat, as the insertion register does.
  assign cap_beat_n = pad_beat[TAP_STAGES];
  assign padded_beat = pad_beat[TAP_STAGES-1];

  // CAPTURE TAP
  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      start_next[g] = padded_beat[512 + 2*g +: 2] == 2'b01 && padded_beat[32*g +: 8] == SYM_SDP;
    end
  end

  always_ff @(posedge clk) begin
    cap_start <= start_next;
  end

  assign cap_valid = pad_valid[TAP_STAGES];
  assign cap_data = ~cap_beat_n[511:0];

  // PORT REGISTERS
  logic         port_valid;
  logic [511:0] port_data;
  logic [63:0]  port_ctrl_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cap_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ~cap_beat_n[511:0];
    for (int g = 0; g < GRANULES; g++) begin
      logic [1:0] code;
      code = ~cap_beat_n[512 + 2*g +: 2];
      port_ctrl_n[4*g +: 4] <= ~{code[1], code[1] & code[0], code[1] & code[0], code[0]};
    end
  end

  // The valid drops with the reset's assertion, not at the next link edge, so that the PCS sees
  // no beat while the path is in reset.
  assign pcs_tx_valid = port_valid & ~port_reset;
  assign pcs_tx_data = port_data;
  assign pcs_tx_ctrl = ~port_ctrl_n;

  // STATISTICS
  always_ff @(posedge clk) begin
    if (rst) begin
      stat <= '0;
    end else begin
      stat[0] <= 4'(packets_started);
      stat[1] <= 4'(dropped);
      stat[2] <= 4'(corrupted);
      stat[3] <= 4'(link_packets);
    end
  end

  // LATENCY CHECKS
  // A sampled value is the one loaded at the edge before, so both sides of each check are
  // seen one edge later than the edges that the latencies count.
  logic [4:0] settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= '0;
    end else if (settled != 5'd31) begin
      settled <= settled + 5'd1;
    end
  end

  /* verilator lint_off TICKCOUNT */
  request_latency: assert property (@(posedge clk) disable iff (rst)
    pcs_tx_valid == (settled >= 5'(TX_REQ_LATENCY + 1) && $past(pcs_tx_req, TX_REQ_LATENCY + 1)));
  buffer_latency: assert property (@(posedge clk) disable iff (rst)
    settled > 5'(TX_BUFFER_LATENCY) |-> pcs_tx_valid == $past(plan_valid, TX_BUFFER_LATENCY));
  buffer_read_latency: assert property (@(posedge clk) disable iff (rst)
    settled > 5'(TX_BUFFER_LATENCY) && $past(stream_take != 5'd0, TX_BUFFER_LATENCY) |-> pcs_tx_valid);
  /* verilator lint_on TICKCOUNT */

  // CRC ENGINE LIMITS
  crc_slot_limit: assert property (@(posedge clk) disable iff (rst)
    crc_in_valid |-> $countones(crc_in_end) <= CRC_SLOTS);

endmodule
