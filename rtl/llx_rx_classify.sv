// Granule flags of a delineated beat for the CRC engine and the receive buffer.
module llx_rx_classify
  import llx_pkg::*;
  import llx_rx_pkg::*;
#(
  parameter int CRC_SLOTS = 2
) (
  input  rx_delineated_t  in,
  output rx_entry_t       entry,
  output logic            has_segment
);

  localparam int SEGMENTS = CRC_SLOTS + 1;

  // KEPT PACKETS
  // alive[x] is set when a kept packet runs from granule x - 1 into granule x. That
  // packet has a stored granule at output position x: either its own granule, or its
  // last three bytes padded with the start symbol that cuts it.
  logic [15:0] terminal;
  logic [15:0] alive_out;
  logic [15:0] alive;
  logic [15:0] covered;

  assign terminal = in.endsym | in.length_cut;
  assign alive_out = carry_scan(in.start & in.stored & ~terminal, ~in.start & ~terminal, in.run_stored);
  assign alive = {alive_out[14:0], in.run_stored};

  // Bytes 1 to 3 of a granule are ICRC covered from the SDP granule up to the granule
  // before the ICRC end.
  assign covered = carry_scan(in.start & in.stored & ~in.icrc_end,
                              ~in.start & ~{terminal[14:0], 1'b0} & ~in.icrc_end,
                              in.run_stored & in.run_covered);

  // ENTRY
  logic [15:0] eop;
  logic [4:0]  segments;
  logic [4:0]  eops;
  logic [4:0]  icrc_ends;
  logic        fits;

  assign eop = alive & (in.start | terminal);
  assign segments = in.segment[15] + 5'd1;
  assign eops = 5'(in.run_stored & in.run_ends) + 5'($countones(in.stored & in.ends));
  assign icrc_ends = 5'($countones(in.icrc_end));
  assign fits = (segments <= 5'(SEGMENTS)) & (icrc_ends <= 5'(CRC_SLOTS));
  assign has_segment = in.run_stored | (|in.stored);

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      entry.lane[g] = in.data[32*g+12 +: 3];
    end
    entry.start = in.start;
    entry.crc_start = in.start & in.stored;
    entry.crc_end = in.icrc_end;
    entry.covered = covered;
    entry.out_valid = alive;
    entry.out_eop = eop;
    entry.out_ebp = eop & ~in.start & in.ebp;
    entry.out_cut = eop & (in.start | in.length_cut);
    entry.out_crc = eop & ~in.start & {in.icrc_end[14:0], in.run_pending};
    entry.segment = in.segment;
    entry.run_stored = in.run_stored;
    entry.run_lane = in.run_lane;
    entry.run_index = in.run_index;
    entry.segments = segments;
    entry.one_part = fits & (eops <= 5'(CRC_SLOTS));
    entry.one_part_cut = fits & (eops < 5'(CRC_SLOTS));
    entry.cut_at_end = 1'b0;
  end

endmodule
