// Trigger compare and record assembly for one direction of capture.
module llx_capture_trigger #(
  parameter int   INPUT_STAGES = 0,
  parameter logic DIRECTION = 1'b0     // 1 for transmit
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          clear,         // quarter pulse, seen on four link edges
  input  logic [31:0]   cfg_control,

  // TAP
  input  logic          tap_valid,
  input  logic [511:0]  tap_data,
  input  logic [15:0]   tap_start,
  input  logic [59:0]   beat_stamp,    // timestamp to record for the beat that enters the window now

  // MATCHES
  output logic          want,          // a match can be taken this cycle
  input  logic          accept,
  input  logic [7:0]    accept_row,
  input  logic          accept_after,  // the row is accept_row + 1
  output logic [15:0]   match,         // matches found this cycle

  // RECORD
  output logic          record_valid,
  output logic [511:0]  record,
  output logic [7:0]    record_row,
  input  logic          grant
);

  // INPUT STAGES
  // Link stages for a tap that comes from far away. The beat stamp given by the parent allows for
  // them.
  logic         in_valid;
  logic [511:0] in_data;
  logic [15:0]  in_start;

  if (INPUT_STAGES == 0) begin : g_direct
    assign in_valid = tap_valid;
    assign in_data = tap_data;
    assign in_start = tap_start;
  end else begin : g_staged
    logic [INPUT_STAGES-1:0]          stage_valid;
    logic [INPUT_STAGES-1:0][511:0]   stage_data;
    logic [INPUT_STAGES-1:0][15:0]    stage_start;

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid <= '0;
      end else begin
        stage_valid[0] <= tap_valid;
        for (int i = 1; i < INPUT_STAGES; i++) begin
          stage_valid[i] <= stage_valid[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_data[0] <= tap_data;
      stage_start[0] <= tap_start;
      for (int i = 1; i < INPUT_STAGES; i++) begin
        stage_data[i] <= stage_data[i-1];
        stage_start[i] <= stage_start[i-1];
      end
    end

    assign in_valid = stage_valid[INPUT_STAGES-1];
    assign in_data = stage_data[INPUT_STAGES-1];
    assign in_start = stage_start[INPUT_STAGES-1];
  end

  // WINDOW
  // The newest beat waits in the window until the next valid beat, because a packet that starts
  // late in it runs on into that beat. The older beat is kept from byte 1 on.
  logic         window_full;
  logic [511:0] newer;
  logic [59:0]  newer_stamp;
  logic [503:0] older;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_full <= 1'b0;
    end else if (in_valid) begin
      window_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      newer <= in_data;
      newer_stamp <= beat_stamp;
      older <= newer[511:8];
    end
  end

  // TRIGGER COMPARE
  // A packet matches when its start, lane and OpCode pass the trigger. OpCode is packet byte 8, so
  // it lies in the beat itself for granules 0 to 13, which are compared as the beat arrives. For
  // granules 14 and 15 it comes from the next beat, when the window is complete. The record fields
  // are chosen from the candidates alone, and the arrival of the next beat only enables them.
  logic        enable;
  logic [7:0]  lane_mask;
  logic [7:0]  opcode;
  logic [7:0]  opcode_mask;
  logic [15:0] early;
  logic [15:0] newer_early;
  logic [15:0] candidate;
  logic        compare;

  assign enable = cfg_control[0] & cfg_control[1 + int'(DIRECTION)];
  assign lane_mask = cfg_control[15:8];
  assign opcode = cfg_control[23:16];
  assign opcode_mask = cfg_control[31:24];
  assign compare = in_valid & window_full & ~clear;

  for (genvar g = 0; g < 16; g++) begin : g_compare
    logic [3:0] lane_field;
    logic       lane_ok;

    assign lane_field = in_data[32*g+15:32*g+12];
    assign lane_ok = enable & in_start[g] & ~lane_field[3] & lane_mask[lane_field[2:0]];

    if (g < 14) begin : g_inside
      assign early[g] = lane_ok & (((in_data[32*g+79:32*g+72] ^ opcode) & opcode_mask) == 8'd0);
      assign candidate[g] = newer_early[g];
    end else begin : g_next
      logic [7:0] next_opcode;

      assign early[g] = lane_ok;
      assign next_opcode = in_data[32*(g-14)+15:32*(g-14)+8];
      assign candidate[g] = newer_early[g] & (((next_opcode ^ opcode) & opcode_mask) == 8'd0);
    end
  end

  assign match = candidate & {16{compare}};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      newer_early <= early;
    end
  end

  // FIRST MATCH
  // The first match of the beat is recorded. Its lane and length are taken along: the length in
  // 4-byte words up to the ICRC, capped at 14, gives the bytes that the record keeps.
  logic [15:0] first;
  logic [3:0]  first_granule;
  logic [2:0]  first_lane;
  logic [3:0]  first_words;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      first[g] = candidate[g] & ~|(candidate & ~({16{1'b1}} << g));
    end
  end

  always_comb begin
    first_granule = '0;
    first_lane = '0;
    first_words = '0;
    for (int g = 0; g < 16; g++) begin
      logic [10:0] words;
      if (g < 15) begin
        words = {newer[32*g+42 -: 3], newer[32*g+55 -: 8]};
      end else begin
        words = {in_data[10:8], in_data[23:16]};
      end
      if (first[g]) begin
        first_granule = first_granule | 4'(g);
        first_lane = first_lane | newer[32*g+14 -: 3];
        first_words = first_words | ((words < 11'd14) ? words[3:0] : 4'd14);
      end
    end
  end

  // A match is taken only if the shift stage is free and the record register will be free when
  // the shift is done.
  logic shift_valid;

  assign want = (match != 16'd0) & ~shift_valid & (~record_valid | grant);

  // SHIFT STAGE
  logic [3:0]  shift;
  logic [3:0]  shift_words;
  logic [59:0] shift_stamp;
  logic [2:0]  shift_lane;
  logic [7:0]  shift_row;
  logic        shift_after;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      shift <= first_granule;
      shift_words <= first_words;
      shift_stamp <= newer_stamp;
      shift_lane <= first_lane;
      shift_row <= accept_row;
      shift_after <= accept_after;
    end
  end

  // RECORD EXTRACTION
  // Packet byte i is window byte 4s+1+i, where the window is the older beat followed by the newer
  // one. A log shifter over the 116 bytes that can be reached takes the 56 bytes.
  logic [115:0][7:0] base;
  logic [83:0][7:0]  shift_32;
  logic [67:0][7:0]  shift_16;
  logic [59:0][7:0]  shift_8;
  logic [55:0][7:0]  packet;

  assign base = {newer[423:0], older};

  for (genvar j = 0; j < 84; j++) begin : g_shift_32
    assign shift_32[j] = shift[3] ? base[j+32] : base[j];
  end

  for (genvar j = 0; j < 68; j++) begin : g_shift_16
    assign shift_16[j] = shift[2] ? shift_32[j+16] : shift_32[j];
  end

  for (genvar j = 0; j < 60; j++) begin : g_shift_8
    assign shift_8[j] = shift[1] ? shift_16[j+8] : shift_16[j];
  end

  for (genvar j = 0; j < 56; j++) begin : g_shift_4
    assign packet[j] = shift[0] ? shift_8[j+4] : shift_8[j];
  end

  // Bytes past the length in the header read as zero. PktLen counts 4-byte words up to the ICRC,
  // so the packet has 4 * PktLen + 2 bytes.
  logic [55:0] keep;

  for (genvar i = 0; i < 56; i++) begin : g_keep
    if (i < 2) begin : g_always
      assign keep[i] = 1'b1;
    end else begin : g_length
      assign keep[i] = (shift_words > 4'((i - 2) / 4));
    end
  end

  // RECORD REGISTER
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      record_valid <= 1'b0;
    end else if (shift_valid) begin
      record_valid <= 1'b1;
    end else if (grant) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      record_row <= shift_row + {7'd0, shift_after};
      record[511:448] <= {DIRECTION, shift_lane, shift_stamp};
      for (int i = 0; i < 56; i++) begin
        record[8*i +: 8] <= keep[i] ? packet[i] : 8'd0;
      end
    end
  end

endmodule
