// ICRC and VCRC of a beat stream, one slot per packet end in the beat.
module llx_crc_engine
  import llx_pkg::*;
  import llx_crc_pkg::*;
#(
  parameter int CRC_SLOTS = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic [511:0]                in_icrc_data,
  input  logic [511:0]                in_vcrc_data,
  input  logic [15:0]                 in_start,
  input  logic [15:0]                 in_end,
  output logic [CRC_SLOTS-1:0]        out_valid,
  output logic [CRC_SLOTS-1:0][3:0]   out_granule,
  output logic [CRC_SLOTS-1:0][31:0]  out_icrc,
  output logic [CRC_SLOTS-1:0][15:0]  out_vcrc_state
);

  // GRANULE TERMS
  // The start value of a packet is added to the term of its SDP granule, so the loop
  // needs no start select beyond dropping the carried state.
  logic [GRANULES-1:0][31:0] icrc_term;
  logic [GRANULES-1:0][15:0] vcrc_term;

  for (genvar g = 0; g < GRANULES; g++) begin : granule
    localparam crc_matrix_t ICRC_MATRIX = granule_matrix(ICRC_REFLECTED, ICRC_WIDTH, g);
    localparam crc_matrix_t VCRC_MATRIX = granule_matrix(VCRC_REFLECTED, VCRC_WIDTH, g);
    localparam logic [31:0] ICRC_START = granule_start(ICRC_REFLECTED, ICRC_WIDTH, g);
    localparam logic [31:0] VCRC_START = granule_start(VCRC_REFLECTED, VCRC_WIDTH, g);

    logic [31:0] icrc_value;
    logic [15:0] vcrc_value;

    assign icrc_value = crc_apply(ICRC_MATRIX, in_icrc_data[32*g +: 32]) ^ (in_start[g] ? ICRC_START : 32'h0);
    assign vcrc_value = 16'(crc_apply(VCRC_MATRIX, in_vcrc_data[32*g +: 32]) ^ (in_start[g] ? VCRC_START : 32'h0));

    always_ff @(posedge clk) begin
      icrc_term[g] <= icrc_value;
      vcrc_term[g] <= vcrc_value;
    end
  end

  // SEGMENTS OF THE BEAT
  // The flags are registered as they come, and the segments are found in the next stage,
  // in parallel with the 64-byte update. Slot k takes the granules after the k-th ICRC
  // end, from the last SDP before the next one, so that a second SDP before an end (a cut
  // packet) restarts the segment. Counts of ends are prefix ORs, which rely on at most
  // CRC_SLOTS ends in a beat.
  logic                term_valid;
  logic [GRANULES-1:0] term_start;
  logic [GRANULES-1:0] term_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_start <= in_start;
    term_end <= in_end;
  end

  logic [GRANULES-1:0] end_ahead;                  // an end in this granule or a later one
  logic [GRANULES-1:0] start_later;                // a later SDP before the next end
  logic [GRANULES-1:0] ends_before [CRC_SLOTS+1];  // k ends or more before the granule

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      end_ahead[g] = |(term_end >> g);
      start_later[g] = 1'b0;
      for (int h = g + 1; h < GRANULES; h++) begin
        start_later[g] = start_later[g] | (term_start[h] & ~|(term_end & 16'((32'h1 << h) - (32'h1 << g))));
      end
    end
  end

  assign ends_before[0] = '1;
  assign ends_before[CRC_SLOTS] = '0;

  for (genvar k = 1; k < CRC_SLOTS; k++) begin : rank
    for (genvar g = 0; g < GRANULES; g++) begin : granule
      assign ends_before[k][g] = |(term_end & ends_before[k-1] & 16'((32'h1 << g) - 1));
    end
  end

  logic [CRC_SLOTS-1:0][GRANULES-1:0] slot_end;
  logic [CRC_SLOTS-1:0][GRANULES-1:0] slot_mask;
  logic [CRC_SLOTS-1:0]               slot_found;
  logic [CRC_SLOTS-1:0][3:0]          slot_granule;
  logic [GRANULES-1:0]                carry_mask;
  logic                               slot_continue;
  logic                               carry_continue;

  always_comb begin
    for (int k = 0; k < CRC_SLOTS; k++) begin
      slot_end[k] = term_end & ends_before[k] & ~ends_before[k+1];
      slot_mask[k] = end_ahead & ~start_later & ends_before[k] & ~ends_before[k+1];
      slot_found[k] = |slot_end[k];
      slot_granule[k] = '0;
      for (int g = 0; g < GRANULES; g++) begin
        slot_granule[k] = slot_granule[k] | (slot_end[k][g] ? 4'(g) : 4'd0);
      end
    end

    carry_mask = ~end_ahead & ~start_later;
    slot_continue = ~|(term_start & slot_mask[0]);
    carry_continue = ~|(term_start & carry_mask);
  end

  // BEAT LOOP
  // Only the packet that runs on past the beat is carried. Slot 0 may continue it.
  localparam crc_matrix_t ICRC_BEAT = beat_matrix(ICRC_REFLECTED, ICRC_WIDTH);
  localparam crc_matrix_t VCRC_BEAT = beat_matrix(VCRC_REFLECTED, VCRC_WIDTH);

  logic [31:0] icrc_state;
  logic [15:0] vcrc_state;
  logic [31:0] icrc_advance;
  logic [15:0] vcrc_advance;
  logic [31:0] icrc_carry;
  logic [15:0] vcrc_carry;
  logic [CRC_SLOTS-1:0][31:0] icrc_sum;
  logic [CRC_SLOTS-1:0][15:0] vcrc_sum;
  logic [GRANULES-1:0] icrc_column [32];
  logic [GRANULES-1:0] vcrc_column [16];

  assign icrc_advance = crc_apply(ICRC_BEAT, icrc_state);
  assign vcrc_advance = 16'(crc_apply(VCRC_BEAT, 32'(vcrc_state)));

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int g = 0; g < GRANULES; g++) begin
        icrc_column[i][g] = icrc_term[g][i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      for (int g = 0; g < GRANULES; g++) begin
        vcrc_column[i][g] = vcrc_term[g][i];
      end
    end

    for (int i = 0; i < 32; i++) begin
      icrc_carry[i] = ^(icrc_column[i] & carry_mask) ^ (icrc_advance[i] & carry_continue);
    end
    for (int i = 0; i < 16; i++) begin
      vcrc_carry[i] = ^(vcrc_column[i] & carry_mask) ^ (vcrc_advance[i] & carry_continue);
    end

    for (int k = 0; k < CRC_SLOTS; k++) begin
      for (int i = 0; i < 32; i++) begin
        icrc_sum[k][i] = ^(icrc_column[i] & slot_mask[k]);
      end
      for (int i = 0; i < 16; i++) begin
        vcrc_sum[k][i] = ^(vcrc_column[i] & slot_mask[k]);
      end
    end
    icrc_sum[0] = icrc_sum[0] ^ (icrc_advance & {32{slot_continue}});
    vcrc_sum[0] = vcrc_sum[0] ^ (vcrc_advance & {16{slot_continue}});
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      icrc_state <= icrc_carry;
      vcrc_state <= vcrc_carry;
    end
  end

  logic [CRC_SLOTS-1:0]       loop_slot_valid;
  logic [CRC_SLOTS-1:0][3:0]  loop_slot_granule;
  logic [CRC_SLOTS-1:0][31:0] loop_slot_icrc;
  logic [CRC_SLOTS-1:0][15:0] loop_slot_vcrc;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_slot_valid <= '0;
    end else begin
      loop_slot_valid <= slot_found & {CRC_SLOTS{term_valid}};
    end
  end

  always_ff @(posedge clk) begin
    loop_slot_granule <= slot_granule;
    loop_slot_icrc <= icrc_sum;
    loop_slot_vcrc <= vcrc_sum;
  end

  // END SHIFT
  // The shift back over 15 - g granules is taken in binary steps of 8, 4, 2 and 1
  // granules, two steps in each of two stages: four matrices instead of sixteen.
  localparam crc_matrix_t ICRC_BACK_1 = unshift_matrix(ICRC_REFLECTED, ICRC_WIDTH, 1);
  localparam crc_matrix_t ICRC_BACK_2 = unshift_matrix(ICRC_REFLECTED, ICRC_WIDTH, 2);
  localparam crc_matrix_t ICRC_BACK_4 = unshift_matrix(ICRC_REFLECTED, ICRC_WIDTH, 4);
  localparam crc_matrix_t ICRC_BACK_8 = unshift_matrix(ICRC_REFLECTED, ICRC_WIDTH, 8);
  localparam crc_matrix_t VCRC_BACK_1 = unshift_matrix(VCRC_REFLECTED, VCRC_WIDTH, 1);
  localparam crc_matrix_t VCRC_BACK_2 = unshift_matrix(VCRC_REFLECTED, VCRC_WIDTH, 2);
  localparam crc_matrix_t VCRC_BACK_4 = unshift_matrix(VCRC_REFLECTED, VCRC_WIDTH, 4);
  localparam crc_matrix_t VCRC_BACK_8 = unshift_matrix(VCRC_REFLECTED, VCRC_WIDTH, 8);

  logic [CRC_SLOTS-1:0][3:0]  back;  // granules to undo
  logic [CRC_SLOTS-1:0][31:0] icrc_back_8;
  logic [CRC_SLOTS-1:0][31:0] icrc_back_4;
  logic [CRC_SLOTS-1:0][15:0] vcrc_back_8;
  logic [CRC_SLOTS-1:0][15:0] vcrc_back_4;

  always_comb begin
    for (int k = 0; k < CRC_SLOTS; k++) begin
      back[k] = ~loop_slot_granule[k];
      icrc_back_8[k] = back[k][3] ? crc_apply(ICRC_BACK_8, loop_slot_icrc[k]) : loop_slot_icrc[k];
      icrc_back_4[k] = back[k][2] ? crc_apply(ICRC_BACK_4, icrc_back_8[k]) : icrc_back_8[k];
      vcrc_back_8[k] = back[k][3] ? 16'(crc_apply(VCRC_BACK_8, 32'(loop_slot_vcrc[k]))) : loop_slot_vcrc[k];
      vcrc_back_4[k] = back[k][2] ? 16'(crc_apply(VCRC_BACK_4, 32'(vcrc_back_8[k]))) : vcrc_back_8[k];
    end
  end

  logic [CRC_SLOTS-1:0]       shift_valid;
  logic [CRC_SLOTS-1:0][3:0]  shift_granule;
  logic [CRC_SLOTS-1:0][31:0] shift_icrc;
  logic [CRC_SLOTS-1:0][15:0] shift_vcrc;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= '0;
    end else begin
      shift_valid <= loop_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CRC_SLOTS; k++) begin
      shift_granule[k] <= loop_slot_granule[k];
      shift_icrc[k] <= icrc_back_4[k];
      shift_vcrc[k] <= vcrc_back_4[k];
    end
  end

  logic [CRC_SLOTS-1:0][1:0]  shift_back;
  logic [CRC_SLOTS-1:0][31:0] icrc_back_2;
  logic [CRC_SLOTS-1:0][31:0] icrc_back_1;
  logic [CRC_SLOTS-1:0][15:0] vcrc_back_2;
  logic [CRC_SLOTS-1:0][15:0] vcrc_back_1;

  always_comb begin
    for (int k = 0; k < CRC_SLOTS; k++) begin
      shift_back[k] = ~shift_granule[k][1:0];
      icrc_back_2[k] = shift_back[k][1] ? crc_apply(ICRC_BACK_2, shift_icrc[k]) : shift_icrc[k];
      icrc_back_1[k] = shift_back[k][0] ? crc_apply(ICRC_BACK_1, icrc_back_2[k]) : icrc_back_2[k];
      vcrc_back_2[k] = shift_back[k][1] ? 16'(crc_apply(VCRC_BACK_2, 32'(shift_vcrc[k]))) : shift_vcrc[k];
      vcrc_back_1[k] = shift_back[k][0] ? 16'(crc_apply(VCRC_BACK_1, 32'(vcrc_back_2[k]))) : vcrc_back_2[k];
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CRC_SLOTS; k++) begin
      out_granule[k] <= shift_granule[k];
      out_icrc[k] <= ~icrc_back_1[k];
      out_vcrc_state[k] <= vcrc_back_1[k];
    end
  end

endmodule
