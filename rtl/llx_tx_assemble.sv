// Beat assembly of the transmit path: placed granules, granule map, byte changes and CRC inputs.
module llx_tx_assemble
  import llx_pkg::*;
  import llx_tx_pkg::*;
#(
  parameter int CRC_SLOTS = 2
) (
  input  logic                              clk,
  input  logic                              rst,

  // TAKE CYCLE: STORED GRANULES PLACED ON THE WIRE GRANULES, AND THE GRANULE MAP
  input  logic                              take_valid,
  input  logic                              take_commit,
  input  logic [511:0]                      stream_data,
  input  logic [GRANULES-1:0][3:0]          map_kind,
  input  logic [GRANULES-1:0]               map_variant,
  input  logic [1:0][31:0]                  map_fcp_first,
  input  logic [2:0][31:0]                  map_fcp_second,
  input  logic [1:0]                        map_xor_valid,
  input  logic [1:0]                        map_xor_late,
  input  logic [1:0][4:0]                   map_xor_granule,
  input  logic [1:0][63:0]                  map_xor_pattern,
  input  logic [CRC_SLOTS-1:0][1:0]         map_slot_target,
  input  logic [CRC_SLOTS-1:0][1:0][1:0]    map_slot_record,

  // CRC ENGINE INPUTS
  output logic                              crc_valid,
  output logic [511:0]                      crc_icrc_data,
  output logic [511:0]                      crc_vcrc_data,
  output logic [15:0]                       crc_start,
  output logic [15:0]                       crc_end,

  // WIRE BEAT WITHOUT CRCS
  output logic                              wire_valid,
  output logic [511:0]                      wire_data,
  output logic [31:0]                       wire_code,
  output logic [CRC_SLOTS-1:0][1:0]         wire_slot_target,
  output logic [CRC_SLOTS-1:0][1:0][1:0]    wire_slot_record
);

  // WIRE ALIGNMENT
  // Wire granule w of a packet holds stored byte 4w-1 and stored bytes 4w to 4w+2. The buffer
  // puts stored granule w on wire granule w, so each granule takes its first byte from the
  // granule below it, and granule 0 from the last granule of the beat before.
  logic [GRANULES-1:0][31:0] placed;
  logic [7:0]                carry;

  assign placed = stream_data;

  always_ff @(posedge clk) begin
    if (take_commit) begin
      carry <= placed[GRANULES-1][31:24];
    end
  end

  // GRANULES
  // The take cycle only registers the placed granules and the map; the granules are formed from
  // them in the assembly cycle, ahead of the early byte changes.
  logic [GRANULES-1:0][31:0] beat_placed;
  logic [GRANULES-1:0][3:0]  beat_map_kind;
  logic [1:0][31:0]          beat_fcp_first;
  logic [2:0][31:0]          beat_fcp_second;
  logic [7:0]                beat_carry;
  logic [GRANULES-1:0][31:0] granule;
  logic [GRANULES-1:0][2:0]  kind_class;

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      logic [7:0] previous;
      previous = (g == 0) ? beat_carry : beat_placed[(g + GRANULES - 1) % GRANULES][31:24];
      kind_class[g] = beat_map_kind[g][2:0];
      case (beat_map_kind[g])
        KIND_BODY: granule[g] = {beat_placed[g][23:0], previous};
        KIND_START: granule[g] = {beat_placed[g][23:0], SYM_SDP};
        KIND_ICRC: granule[g] = {24'h0, previous};
        KIND_LAST: granule[g] = {SYM_EGP, 24'h0};
        KIND_LAST_BAD: granule[g] = {SYM_EBP, 24'h0};
        KIND_LINK: granule[g] = beat_fcp_first[0];
        KIND_LINK_2: begin
          granule[g] = beat_fcp_first[1];
          kind_class[g] = KIND_LINK[2:0];
        end
        KIND_LINK_END: granule[g] = beat_fcp_second[0];
        KIND_LINK_END_2: begin
          granule[g] = beat_fcp_second[1];
          kind_class[g] = KIND_LINK_END[2:0];
        end
        KIND_LINK_TAIL: begin
          granule[g] = beat_fcp_second[2];
          kind_class[g] = KIND_LINK_END[2:0];
        end
        default: granule[g] = {4{SYM_IDLE}};
      endcase
    end
  end

  // BYTE CHANGES
  // Each engine's four mask bytes cover two granules at most: its low word goes to the given
  // granule and its high word to the next. Changes of action 1 enter the CRC inputs and the
  // wire, those of action 2 the wire alone, one stage later.
  function automatic logic [GRANULES-1:0][31:0] change_pattern(logic [1:0] valid, logic [1:0][4:0] position,
                                                              logic [1:0][63:0] mask);
    logic [GRANULES-1:0][31:0] pattern;
    logic [1:0][GRANULES-1:0] low;
    logic [1:0][GRANULES-1:0] high;
    for (int e = 0; e < 2; e++) begin
      for (int g = 0; g < GRANULES; g++) begin
        low[e][g] = valid[e] && position[e] == 5'(g);
        high[e][g] = valid[e] && position[e] + 5'd1 == 5'(g);
      end
    end
    for (int g = 0; g < GRANULES; g++) begin
      pattern[g] = (({32{low[0][g]}} & mask[0][31:0]) | ({32{high[0][g]}} & mask[0][63:32]))
                 ^ (({32{low[1][g]}} & mask[1][31:0]) | ({32{high[1][g]}} & mask[1][63:32]));
    end
    return pattern;
  endfunction

  // ASSEMBLY REGISTERS
  logic                              beat_valid;
  logic [GRANULES-1:0]               beat_variant;
  logic [1:0]                        beat_xor_valid;
  logic [1:0]                        beat_xor_late;
  logic [1:0][4:0]                   beat_xor_granule;
  logic [1:0][63:0]                  beat_xor_pattern;
  logic [CRC_SLOTS-1:0][1:0]         beat_slot_target;
  logic [CRC_SLOTS-1:0][1:0][1:0]    beat_slot_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_placed <= placed;
    beat_map_kind <= map_kind;
    beat_fcp_first <= map_fcp_first;
    beat_fcp_second <= map_fcp_second;
    beat_carry <= carry;
    beat_variant <= map_variant;
    beat_xor_valid <= map_xor_valid;
    beat_xor_late <= map_xor_late;
    beat_xor_granule <= map_xor_granule;
    beat_xor_pattern <= map_xor_pattern;
    beat_slot_target <= map_slot_target;
    beat_slot_record <= map_slot_record;
  end

  // CRC STAGE REGISTERS
  // The byte coverage, the variant fields and the control symbols are decoded ahead of these
  // registers, so that the CRC inputs leave them through one gate. Variant bit 0 marks the
  // VL field (bits 7:4 of byte 1), bit 1 the Resv8a byte (byte 1). The control code of a
  // granule is {end, start}: 1 for SDP or SLP in byte 0, 2 for an end symbol in byte 3, 3 for
  // IDLE.
  logic [GRANULES-1:0][31:0]         early_xor;
  logic [GRANULES-1:0][3:0]          covered;
  logic [GRANULES-1:0][1:0]          variant_ones;
  logic [31:0]                       control;
  logic                              crc_beat_valid;
  logic [GRANULES-1:0][31:0]         crc_beat_data;
  logic [GRANULES-1:0][3:0]          crc_beat_covered;
  logic [GRANULES-1:0][1:0]          crc_beat_variant;
  logic [31:0]                       crc_beat_control;
  logic [GRANULES-1:0]               crc_beat_start;
  logic [GRANULES-1:0]               crc_beat_end;
  logic [1:0]                        crc_beat_xor_valid;
  logic [1:0][4:0]                   crc_beat_xor_granule;
  logic [1:0][63:0]                  crc_beat_xor_pattern;
  logic [CRC_SLOTS-1:0][1:0]         crc_beat_slot_target;
  logic [CRC_SLOTS-1:0][1:0][1:0]    crc_beat_slot_record;

  assign early_xor = change_pattern(beat_xor_valid & ~beat_xor_late, beat_xor_granule, beat_xor_pattern);

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      covered[g] = 4'b0000;
      variant_ones[g] = '0;
      control[2*g +: 2] = 2'b00;
      case ({1'b0, kind_class[g]})
        KIND_BODY: covered[g] = 4'b1111;
        KIND_START: begin
          covered[g] = 4'b1110;
          variant_ones[g][0] = 1'b1;
          control[2*g +: 2] = 2'b01;
        end
        KIND_ICRC: covered[g] = 4'b0001;
        KIND_LAST, KIND_LAST_BAD, KIND_LINK_END: control[2*g +: 2] = 2'b10;
        KIND_LINK: control[2*g +: 2] = 2'b01;
        default: control[2*g +: 2] = 2'b11;
      endcase
      variant_ones[g][1] = beat_variant[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_beat_valid <= 1'b0;
    end else begin
      crc_beat_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    crc_beat_data <= granule ^ early_xor;
    crc_beat_covered <= covered;
    crc_beat_variant <= variant_ones;
    crc_beat_control <= control;
    for (int g = 0; g < GRANULES; g++) begin
      crc_beat_start[g] <= {1'b0, kind_class[g]} == KIND_START;
      crc_beat_end[g] <= {1'b0, kind_class[g]} == KIND_ICRC;
    end
    crc_beat_xor_valid <= beat_xor_valid & beat_xor_late;
    crc_beat_xor_granule <= beat_xor_granule;
    crc_beat_xor_pattern <= beat_xor_pattern;
    crc_beat_slot_target <= beat_slot_target;
    crc_beat_slot_record <= beat_slot_record;
  end

  // CRC INPUTS AND WIRE BEAT
  logic [GRANULES-1:0][31:0] late_xor;

  assign late_xor = change_pattern(crc_beat_xor_valid, crc_beat_xor_granule, crc_beat_xor_pattern);

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      for (int k = 0; k < 4; k++) begin
        crc_vcrc_data[32*g + 8*k +: 8] = crc_beat_data[g][8*k +: 8] & {8{crc_beat_covered[g][k]}};
      end
      crc_icrc_data[32*g +: 32] = crc_vcrc_data[32*g +: 32]
                                | {16'h0000, {4{|crc_beat_variant[g]}}, {4{crc_beat_variant[g][1]}}, 8'h00};
      wire_data[32*g +: 32] = crc_beat_data[g] ^ late_xor[g];
    end
  end

  assign crc_valid = crc_beat_valid;
  assign crc_start = crc_beat_start;
  assign crc_end = crc_beat_end;
  assign wire_valid = crc_beat_valid;
  assign wire_code = crc_beat_control;
  assign wire_slot_target = crc_beat_slot_target;
  assign wire_slot_record = crc_beat_slot_record;

endmodule
