// Realigned parts for the receive buffer, and their end records matched with the CRC engine's results.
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
  input  logic                         part_last,
  input  logic [511:0]                 part_data,
  input  rx_segment_t [CRC_SLOTS:0]    part_segments,
  input  rx_ending_t [CRC_SLOTS:0]     part_endings,
  input  logic [10:0]                  part_run_index,
  input  logic [15:0]                  part_crc_end,      // ICRC ends of the part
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
  output logic [CRC_SLOTS:0]           seg_empty,
  output logic [CRC_SLOTS-1:0]         end_valid,
  output logic [CRC_SLOTS-1:0][2:0]    end_lane,
  output logic [CRC_SLOTS-1:0][3:0]    end_status,
  output logic [CRC_SLOTS-1:0][15:0]   end_vcrc,
  output logic [CRC_SLOTS-1:0][10:0]   end_granules
);

  localparam int SEGMENTS = CRC_SLOTS + 1;
  localparam int STAGES = CRC_LATENCY;   // head cycle to the cycle of the engine's results

  typedef struct packed {
    rx_record_t  record;
    logic [31:0] icrc;                   // received
    logic [15:0] vcrc;
  } received_t;

  typedef struct packed {
    logic                         valid;
    received_t [CRC_SLOTS-1:0]    records;
    logic                         hold;
    logic [1:0]                   hold_slot;
  } stage_t;

  // BEAT
  // Output granule x holds the last three bytes of wire granule x - 1 and byte 0 of wire granule x.
  logic [23:0] previous_bytes;           // bytes 61 to 63 of the last beat

  always_ff @(posedge clk) begin
    if (part_valid && part_last) begin
      previous_bytes <= part_data[511:488];
    end
  end

  assign beat_valid = part_valid;
  assign beat_data = {part_data[487:0], previous_bytes};

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      seg_valid[k] = part_valid & part_segments[k].valid;
      seg_lane[k] = part_segments[k].lane;
      seg_first[k] = part_segments[k].first;
      seg_last[k] = part_segments[k].last;
      seg_sop[k] = part_segments[k].sop;
      seg_eop[k] = part_segments[k].eop;
      seg_empty[k] = part_segments[k].empty;
    end
  end

  // END RECORDS
  // One for each segment that ends its packet, in order; each takes its received ICRC (its last
  // stored granule) and VCRC, and waits for the engine's result of its part.
  rx_record_t [CRC_SLOTS-1:0] records;
  stage_t                     taken;
  stage_t                     stages [STAGES];

  always_comb begin
    rx_record_t [SEGMENTS-1:0] candidates;
    int                        found;
    for (int k = 0; k < SEGMENTS; k++) begin
      rx_segment_t segment;
      rx_ending_t  ending;
      segment = part_segments[k];
      ending = part_endings[k];
      candidates[k].valid = part_valid & segment.valid & segment.eop;
      candidates[k].lane = segment.lane;
      candidates[k].position = segment.last;
      candidates[k].granules = segment.empty ? 11'd0
                             : ending.running ? part_run_index + 11'(segment.last)
                                              : 11'(segment.last) - 11'(segment.first) + 11'd1;
      candidates[k].ebp = ending.ebp;
      candidates[k].cut = ending.cut;
      candidates[k].crc = ending.crc;
      candidates[k].pending = ending.crc & (segment.last == 4'd0);
      candidates[k].slot = 2'($countones(part_crc_end & (16'((32'h1 << segment.last) >> 1) - 16'd1)));
    end
    records = '0;
    found = 0;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (candidates[k].valid) begin
        for (int j = 0; j < CRC_SLOTS; j++) begin
          if (found == j) begin
            records[j] = candidates[k];
          end
        end
        found = found + 1;
      end
    end
  end

  always_comb begin
    taken.valid = part_valid;
    taken.hold = part_crc_end[15];
    taken.hold_slot = 2'($countones(part_crc_end) - 1);
    for (int j = 0; j < CRC_SLOTS; j++) begin
      taken.records[j].record = records[j];
      taken.records[j].icrc = beat_data[32*records[j].position +: 32];
      taken.records[j].vcrc = part_data[32*records[j].position+8 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    stages[0] <= taken;
    for (int i = 1; i < STAGES; i++) begin
      stages[i] <= stages[i-1];
    end
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        stages[i].valid <= 1'b0;
        for (int j = 0; j < CRC_SLOTS; j++) begin
          stages[i].records[j].record.valid <= 1'b0;
        end
      end
    end
  end

  // CHECK
  // The VCRC finish is affine in state and bytes: the received ICRC's share is added to the
  // received VCRC, and the state's share must then match.
  stage_t                     aligned;
  logic [31:0]                held_icrc;
  logic [15:0]                held_state;
  logic [15:0]                finish_zero;
  logic [CRC_SLOTS-1:0][31:0] source_icrc;
  logic [CRC_SLOTS-1:0][15:0] source_state;
  logic [CRC_SLOTS-1:0][15:0] state_share;
  logic [CRC_SLOTS-1:0][15:0] icrc_share;
  logic [CRC_SLOTS-1:0]       icrc_good;
  logic [CRC_SLOTS-1:0]       vcrc_good;

  assign aligned = stages[STAGES-1];

  llx_vcrc_finish u_finish_zero (
    .vcrc_state (16'h0000),
    .icrc_bytes (32'h0000_0000),
    .vcrc_bytes (finish_zero)
  );

  // Result of an engine slot, by its number
  function automatic logic [47:0] result(input logic [1:0] slot, input logic [CRC_SLOTS-1:0][31:0] icrc,
                                         input logic [CRC_SLOTS-1:0][15:0] state);
    logic [47:0] value;
    value = {state[0], icrc[0]};
    for (int s = 1; s < CRC_SLOTS; s++) begin
      if (slot == 2'(s)) begin
        value = {state[s], icrc[s]};
      end
    end
    return value;
  endfunction

  for (genvar j = 0; j < CRC_SLOTS; j++) begin : check
    rx_record_t  record;
    logic [47:0] slot_result;

    assign record = aligned.records[j].record;
    assign slot_result = result(record.slot, crc_icrc, crc_vcrc_state);
    assign source_icrc[j] = record.pending ? held_icrc : slot_result[31:0];
    assign source_state[j] = record.pending ? held_state : slot_result[47:32];

    llx_vcrc_finish u_finish_state (
      .vcrc_state (source_state[j]),
      .icrc_bytes (32'h0000_0000),
      .vcrc_bytes (state_share[j])
    );

    llx_vcrc_finish u_finish_bytes (
      .vcrc_state (16'h0000),
      .icrc_bytes (aligned.records[j].icrc),
      .vcrc_bytes (icrc_share[j])
    );

    assign icrc_good[j] = record.crc & (source_icrc[j] == aligned.records[j].icrc);
    assign vcrc_good[j] = record.crc & (state_share[j] == (aligned.records[j].vcrc ^ icrc_share[j] ^ finish_zero));
  end

  always_ff @(posedge clk) begin
    if (aligned.valid && aligned.hold) begin
      {held_state, held_icrc} <= result(aligned.hold_slot, crc_icrc, crc_vcrc_state);
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= '0;
    end else begin
      for (int j = 0; j < CRC_SLOTS; j++) begin
        end_valid[j] <= aligned.records[j].record.valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CRC_SLOTS; j++) begin
      rx_record_t record;
      record = aligned.records[j].record;
      end_lane[j] <= record.lane;
      end_status[j] <= {record.ebp, record.cut, vcrc_good[j], icrc_good[j]};
      end_vcrc[j] <= aligned.records[j].vcrc;
      end_granules[j] <= record.granules;
    end
  end

  // ASSERTIONS
  // Every ICRC end of a part comes back from the engine in its slot.
  always_ff @(posedge clk) begin
    if (!rst && aligned.valid) begin
      for (int j = 0; j < CRC_SLOTS; j++) begin
        rx_record_t record;
        record = aligned.records[j].record;
        if (record.valid && record.crc && !record.pending) begin
          logic found;
          found = 1'b0;
          for (int s = 0; s < CRC_SLOTS; s++) begin
            found = found | ((record.slot == 2'(s)) & crc_valid[s] & (crc_granule[s] == record.position - 4'd1));
          end
          assert (found)
            else $error("end record %0d has no matching CRC slot", j);
        end
      end
    end
  end

endmodule
