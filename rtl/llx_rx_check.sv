// Segments and end records of each part, matched with the CRC engine's results.
module llx_rx_check
  import llx_pkg::*;
  import llx_crc_pkg::*;
  import llx_rx_pkg::*;
#(
  parameter int CRC_SLOTS = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         part_valid,
  input  rx_part_t                     part,
  input  logic [CRC_SLOTS:0][15:0]     part_positions,
  input  logic [CRC_SLOTS-1:0]         crc_valid,
  input  logic [CRC_SLOTS-1:0][3:0]    crc_granule,
  input  logic [CRC_SLOTS-1:0][31:0]   crc_icrc,
  input  logic [CRC_SLOTS-1:0][15:0]   crc_vcrc_state,
  output logic                         beat_valid,
  output logic [511:0]                 beat_data,
  output logic [CRC_SLOTS:0]           seg_valid,
  output logic [CRC_SLOTS:0][2:0]      seg_lane,
  output logic [CRC_SLOTS:0][3:0]      seg_first,
  output logic [CRC_SLOTS:0][3:0]      seg_last,
  output logic [CRC_SLOTS:0]           seg_sop,
  output logic [CRC_SLOTS:0]           seg_eop,
  output logic [CRC_SLOTS-1:0]         end_valid,
  output logic [CRC_SLOTS-1:0][2:0]    end_lane,
  output logic [CRC_SLOTS-1:0][3:0]    end_status,
  output logic [CRC_SLOTS-1:0][15:0]   end_vcrc,
  output logic [CRC_SLOTS-1:0][10:0]   end_granules
);

  localparam int SEGMENTS = CRC_SLOTS + 1;
  localparam int SLOT_BITS = (CRC_SLOTS > 1) ? $clog2(CRC_SLOTS) : 1;

  // The part register is stage 1 and the engine's results belong to stage CRC_LATENCY.
  // Compaction and byte selection need stages 2 and 3, so a shorter engine latency is
  // made up by delaying its results, a longer one by more stages here.
  localparam int ALIGN = (CRC_LATENCY > 3) ? CRC_LATENCY : 3;

  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
    logic [3:0] first;
    logic [3:0] last;
    logic       sop;
    logic       eop;
  } segment_t;

  typedef struct packed {
    logic                 valid;
    logic [2:0]           lane;
    logic [3:0]           first;
    logic [3:0]           position;           // last granule
    logic                 running;            // the packet started in an earlier beat
    logic                 ebp;
    logic                 cut;
    logic                 crc;                // the check result is used
    logic                 pending;            // the result came with the last beat
  } record_t;

  typedef struct packed {
    logic                 valid;
    logic [2:0]           lane;
    logic [3:0]           position;
    logic [10:0]          granules;
    logic                 ebp;
    logic                 cut;
    logic                 crc;
    logic                 pending;
    logic [SLOT_BITS-1:0] slot;
  } result_t;

  typedef struct packed {
    logic                     valid;
    logic                     last;
    logic [511:0]             data;
    logic [15:0]              crc_end;
    logic [10:0]              run_index;
    segment_t [SEGMENTS-1:0]  segments;
    record_t [CRC_SLOTS-1:0]  records;
    logic                     hold;           // keep the result of an ICRC end in granule 15
    logic [SLOT_BITS-1:0]     hold_slot;
  } compact_t;

  typedef struct packed {
    logic                     valid;
    logic [511:0]             data;           // realigned
    segment_t [SEGMENTS-1:0]  segments;
    result_t [CRC_SLOTS-1:0]  records;
    logic [CRC_SLOTS-1:0][15:0] vcrc;         // received VCRC
    logic [CRC_SLOTS-1:0][15:0] target;       // what the finish of the state alone must give
    logic                     hold;
    logic [SLOT_BITS-1:0]     hold_slot;
  } selected_t;

  function automatic logic [3:0] encode(logic [15:0] onehot);
    logic [3:0] position;
    for (int b = 0; b < 4; b++) begin
      position[b] = 1'b0;
      for (int x = 0; x < GRANULES; x++) begin
        if (((x >> b) & 1) == 1) begin
          position[b] = position[b] | onehot[x];
        end
      end
    end
    return position;
  endfunction

  // COMPACTION
  // The output granules of a segment are one run, found by its two edges.
  compact_t compact;

  always_comb begin
    segment_t [SEGMENTS-1:0]  segments;
    record_t [SEGMENTS-1:0]   candidates;
    int                       count;

    for (int k = 0; k < SEGMENTS; k++) begin
      logic [15:0] positions;
      logic [15:0] first;
      logic [15:0] last;
      logic [2:0]  lane;
      logic        running;
      positions = part_positions[k];
      first = positions & ~(positions << 1);
      last = positions & ~(positions >> 1);
      running = (k == 0) & part.run_first;
      lane = 3'd0;
      for (int x = 1; x < GRANULES; x++) begin
        lane = lane | (part.data[32*(x-1)+12 +: 3] & {3{first[x]}});
      end

      segments[k].valid = |positions;
      segments[k].first = encode(first);
      segments[k].last = encode(last);
      segments[k].lane = running ? part.run_lane : lane;
      segments[k].sop = ~running | (part.run_index == 11'd1);
      segments[k].eop = |(last & part.out_eop) | (part.cut_running & last[15]);

      candidates[k].valid = segments[k].valid & segments[k].eop;
      candidates[k].lane = segments[k].lane;
      candidates[k].first = segments[k].first;
      candidates[k].position = segments[k].last;
      candidates[k].running = running;
      candidates[k].ebp = |(last & part.out_ebp);
      candidates[k].cut = |(last & part.out_cut) | (part.cut_running & last[15]);
      candidates[k].crc = |(last & part.out_crc);
      candidates[k].pending = candidates[k].crc & last[0];
    end

    compact = '0;
    compact.valid = part_valid;
    compact.last = part.last;
    compact.data = part.data;
    compact.crc_end = part.crc_end;
    compact.run_index = part.run_index;
    compact.segments = segments;
    count = 0;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (candidates[k].valid) begin
        for (int j = 0; j < CRC_SLOTS; j++) begin
          if (count == j) begin
            compact.records[j] = candidates[k];
          end
        end
        count = count + 1;
      end
    end
    compact.hold = part.crc_end[15];
    compact.hold_slot = SLOT_BITS'($countones(part.crc_end) - 1);
  end

  compact_t compacted;

  always_ff @(posedge clk) begin
    compacted <= compact;
    if (rst) begin
      compacted.valid <= 1'b0;
    end
  end

  // RECEIVED BYTES
  // The received ICRC is the last stored granule. The VCRC finish is affine in state and
  // bytes, so the received ICRC's share is folded into the target here, a stage before
  // the engine's state is used.
  logic [23:0]                previous_bytes; // bytes 61 to 63 of the last beat
  logic [511:0]               realigned;
  logic [15:0]                finish_zero;
  logic [CRC_SLOTS-1:0][31:0] received_icrc;
  logic [CRC_SLOTS-1:0][15:0] icrc_share;

  always_ff @(posedge clk) begin
    if (compacted.valid && compacted.last) begin
      previous_bytes <= compacted.data[511:488];
    end
  end

  assign realigned = {compacted.data[487:0], previous_bytes};

  llx_vcrc_finish u_finish_zero (
    .vcrc_state (16'h0000),
    .icrc_bytes (32'h0000_0000),
    .vcrc_bytes (finish_zero)
  );

  for (genvar j = 0; j < CRC_SLOTS; j++) begin : received
    assign received_icrc[j] = realigned[32*compacted.records[j].position +: 32];

    llx_vcrc_finish u_finish_bytes (
      .vcrc_state (16'h0000),
      .icrc_bytes (received_icrc[j]),
      .vcrc_bytes (icrc_share[j])
    );
  end

  selected_t select;
  selected_t selected;

  always_comb begin
    select.valid = compacted.valid;
    select.data = realigned;
    select.segments = compacted.segments;
    select.hold = compacted.hold;
    select.hold_slot = compacted.hold_slot;
    for (int j = 0; j < CRC_SLOTS; j++) begin
      record_t     record;
      logic [15:0] earlier;                   // ICRC ends of the part before this record's
      record = compacted.records[j];
      earlier = 16'((32'h1 << record.position) >> 1) - 16'd1;
      select.records[j].valid = record.valid;
      select.records[j].lane = record.lane;
      select.records[j].position = record.position;
      select.records[j].granules = record.running ? compacted.run_index + 11'(record.position)
                                                  : 11'(record.position) - 11'(record.first) + 11'd1;
      select.records[j].ebp = record.ebp;
      select.records[j].cut = record.cut;
      select.records[j].crc = record.crc;
      select.records[j].pending = record.pending;
      select.records[j].slot = SLOT_BITS'($countones(compacted.crc_end & earlier));
      select.vcrc[j] = compacted.data[32*record.position+8 +: 16];
      select.target[j] = select.vcrc[j] ^ icrc_share[j] ^ finish_zero;
    end
  end

  always_ff @(posedge clk) begin
    selected <= select;
    if (rst) begin
      selected.valid <= 1'b0;
    end
  end

  // ALIGNMENT WITH THE ENGINE
  selected_t                   aligned;
  logic [CRC_SLOTS-1:0]        result_valid;
  logic [CRC_SLOTS-1:0][3:0]   result_granule;
  logic [CRC_SLOTS-1:0][31:0]  result_icrc;
  logic [CRC_SLOTS-1:0][15:0]  result_state;

  if (ALIGN > 3) begin : stage_delay
    selected_t delay [ALIGN-3];

    always_ff @(posedge clk) begin
      delay[0] <= selected;
      for (int i = 1; i < ALIGN - 3; i++) begin
        delay[i] <= delay[i-1];
      end
      if (rst) begin
        for (int i = 0; i < ALIGN - 3; i++) begin
          delay[i].valid <= 1'b0;
        end
      end
    end

    assign aligned = delay[ALIGN-4];
  end else begin : stage_direct
    assign aligned = selected;
  end

  if (ALIGN > CRC_LATENCY) begin : result_delay
    logic [CRC_SLOTS-1:0]        valid_delay   [ALIGN-CRC_LATENCY];
    logic [CRC_SLOTS-1:0][3:0]   granule_delay [ALIGN-CRC_LATENCY];
    logic [CRC_SLOTS-1:0][31:0]  icrc_delay    [ALIGN-CRC_LATENCY];
    logic [CRC_SLOTS-1:0][15:0]  state_delay   [ALIGN-CRC_LATENCY];

    always_ff @(posedge clk) begin
      valid_delay[0] <= crc_valid;
      granule_delay[0] <= crc_granule;
      icrc_delay[0] <= crc_icrc;
      state_delay[0] <= crc_vcrc_state;
      for (int i = 1; i < ALIGN - CRC_LATENCY; i++) begin
        valid_delay[i] <= valid_delay[i-1];
        granule_delay[i] <= granule_delay[i-1];
        icrc_delay[i] <= icrc_delay[i-1];
        state_delay[i] <= state_delay[i-1];
      end
    end

    assign result_valid = valid_delay[ALIGN-CRC_LATENCY-1];
    assign result_granule = granule_delay[ALIGN-CRC_LATENCY-1];
    assign result_icrc = icrc_delay[ALIGN-CRC_LATENCY-1];
    assign result_state = state_delay[ALIGN-CRC_LATENCY-1];
  end else begin : result_direct
    assign result_valid = crc_valid;
    assign result_granule = crc_granule;
    assign result_icrc = crc_icrc;
    assign result_state = crc_vcrc_state;
  end

  // CHECK
  logic [31:0]                held_icrc;
  logic [15:0]                held_state;
  logic [CRC_SLOTS-1:0][31:0] source_icrc;
  logic [CRC_SLOTS-1:0][15:0] source_state;
  logic [CRC_SLOTS-1:0][15:0] state_share;
  logic [CRC_SLOTS-1:0]       icrc_good;
  logic [CRC_SLOTS-1:0]       vcrc_good;

  for (genvar j = 0; j < CRC_SLOTS; j++) begin : check
    assign source_icrc[j] = aligned.records[j].pending ? held_icrc : result_icrc[aligned.records[j].slot];
    assign source_state[j] = aligned.records[j].pending ? held_state : result_state[aligned.records[j].slot];

    llx_vcrc_finish u_finish_state (
      .vcrc_state (source_state[j]),
      .icrc_bytes (32'h0000_0000),
      .vcrc_bytes (state_share[j])
    );

    assign icrc_good[j] = aligned.records[j].crc & (source_icrc[j] == aligned.data[32*aligned.records[j].position +: 32]);
    assign vcrc_good[j] = aligned.records[j].crc & (state_share[j] == aligned.target[j]);
  end

  always_ff @(posedge clk) begin
    if (aligned.valid && aligned.hold) begin
      held_icrc <= result_icrc[aligned.hold_slot];
      held_state <= result_state[aligned.hold_slot];
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      seg_valid <= '0;
      end_valid <= '0;
    end else begin
      beat_valid <= aligned.valid;
      for (int k = 0; k < SEGMENTS; k++) begin
        seg_valid[k] <= aligned.valid & aligned.segments[k].valid;
      end
      for (int j = 0; j < CRC_SLOTS; j++) begin
        end_valid[j] <= aligned.valid & aligned.records[j].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= aligned.data;
    for (int k = 0; k < SEGMENTS; k++) begin
      seg_lane[k] <= aligned.segments[k].lane;
      seg_first[k] <= aligned.segments[k].first;
      seg_last[k] <= aligned.segments[k].last;
      seg_sop[k] <= aligned.segments[k].sop;
      seg_eop[k] <= aligned.segments[k].eop;
    end
    for (int j = 0; j < CRC_SLOTS; j++) begin
      end_lane[j] <= aligned.records[j].lane;
      end_status[j] <= {aligned.records[j].ebp, aligned.records[j].cut, vcrc_good[j], icrc_good[j]};
      end_vcrc[j] <= aligned.vcrc[j];
      end_granules[j] <= aligned.records[j].granules;
    end
  end

  // ASSERTIONS
  // Every ICRC end of a part comes back from the engine in its slot.
  always_ff @(posedge clk) begin
    if (!rst && aligned.valid) begin
      for (int j = 0; j < CRC_SLOTS; j++) begin
        if (aligned.records[j].valid && aligned.records[j].crc && !aligned.records[j].pending) begin
          assert (result_valid[aligned.records[j].slot] && result_granule[aligned.records[j].slot] == aligned.records[j].position - 4'd1)
            else $error("end record %0d has no matching CRC slot", j);
        end
      end
    end
  end

endmodule
