// CRC insertion of the transmit path, with ICRC and VCRC corruption.
module llx_tx_insert
  import llx_pkg::*;
#(
  parameter int CRC_SLOTS = 2
) (
  input  logic                              clk,
  input  logic                              rst,

  // WIRE BEAT, ALIGNED WITH THE CRC OUTPUTS
  input  logic                              in_valid,
  input  logic [511:0]                      in_data,
  input  logic [31:0]                       in_code,
  input  logic [CRC_SLOTS-1:0][1:0]         in_slot_target,
  input  logic [CRC_SLOTS-1:0][1:0][1:0]    in_slot_record,

  // CRC ENGINE OUTPUTS
  input  logic [CRC_SLOTS-1:0]              crc_valid,
  input  logic [CRC_SLOTS-1:0][3:0]         crc_granule,
  input  logic [CRC_SLOTS-1:0][31:0]        crc_icrc,
  input  logic [CRC_SLOTS-1:0][15:0]        crc_vcrc_state,

  // CRC CHANGES OF EACH SLOT
  input  logic [CRC_SLOTS-1:0][31:0]        in_icrc_change,
  input  logic [CRC_SLOTS-1:0][15:0]        in_vcrc_change,
  output logic [1:0][3:0]                   record_release,
  output logic [1:0]                        corrupted,

  // BEAT WITH CRCS, INVERTED: CODE AND DATA
  output logic                              out_valid,
  output logic [543:0]                      out_beat_n
);

  // SLOT CRCS
  logic [CRC_SLOTS-1:0][31:0] icrc;
  logic [CRC_SLOTS-1:0][15:0] vcrc_good;
  logic [CRC_SLOTS-1:0][15:0] vcrc;
  logic [CRC_SLOTS-1:0][1:0]  applied;

  for (genvar s = 0; s < CRC_SLOTS; s++) begin : g_slot
    assign applied[s] = in_slot_target[s] & {2{crc_valid[s]}};
    assign icrc[s] = crc_icrc[s] ^ in_icrc_change[s];

    llx_vcrc_finish u_finish (
      .vcrc_state (crc_vcrc_state[s]),
      .icrc_bytes (icrc[s]),
      .vcrc_bytes (vcrc_good[s])
    );

    assign vcrc[s] = vcrc_good[s] ^ in_vcrc_change[s];
  end

  // PLACEMENT
  // The ICRC end granule takes ICRC bytes 0 to 2, and the granule after it the last ICRC byte
  // and the VCRC. When the end is granule 15, those three bytes wait for the next beat. The
  // bytes that receive a CRC are zero in the beat, so each is an OR of its slot terms.
  logic [GRANULES-1:0][31:0]          filled;
  logic [CRC_SLOTS-1:0][GRANULES-1:0] at_end;
  logic [CRC_SLOTS-1:0][23:0]         tail_bytes;
  logic                               spill_valid;
  logic [23:0]                        spill;
  logic                               spill_next_valid;
  logic [23:0]                        spill_next;

  always_comb begin
    for (int s = 0; s < CRC_SLOTS; s++) begin
      for (int g = 0; g < GRANULES; g++) begin
        at_end[s][g] = crc_valid[s] && crc_granule[s] == 4'(g);
      end
      tail_bytes[s] = {vcrc[s], icrc[s][31:24]};
    end

    for (int g = 0; g < GRANULES; g++) begin
      filled[g] = in_data[32*g +: 32];
      for (int s = 0; s < CRC_SLOTS; s++) begin
        if (at_end[s][g]) begin
          filled[g] = filled[g] | {icrc[s][23:0], 8'h00};
        end
        if (g > 0 && at_end[s][(g + GRANULES - 1) % GRANULES]) begin
          filled[g] = filled[g] | {8'h00, tail_bytes[s]};
        end
      end
    end
    if (spill_valid) begin
      filled[0] = filled[0] | {8'h00, spill};
    end

    spill_next_valid = spill_valid & ~in_valid;
    spill_next = spill;
    for (int s = 0; s < CRC_SLOTS; s++) begin
      if (at_end[s][GRANULES-1]) begin
        spill_next_valid = 1'b1;
        spill_next = tail_bytes[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_valid <= 1'b0;
    end else begin
      spill_valid <= spill_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    spill <= spill_next;
  end

  // RECORDS AND COUNTS
  always_comb begin
    record_release = '0;
    corrupted = '0;
    for (int s = 0; s < CRC_SLOTS; s++) begin
      for (int e = 0; e < 2; e++) begin
        if (applied[s][e]) begin
          record_release[e][in_slot_record[s][e]] = 1'b1;
        end
      end
      corrupted = corrupted + 2'(|applied[s]);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_beat_n <= ~{in_code, filled};
  end

endmodule
