// Trigger compare of one capture direction, and its count of matches.
module llx_capture_trigger #(
  parameter logic DIRECTION = 1'b0     // 1 for transmit
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          clear,         // quarter pulse, seen on four link edges
  input  logic [31:0]   cfg_control,

  // BEAT
  input  logic          beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]  beat_data,     // byte 1 of every granule is compared
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]   beat_start,

  // MATCHES OF THIS CYCLE
  output logic          match_any,     // a match starts in granules 0 to 13
  output logic [3:0]    match_first,   // the first of them
  output logic          late_any,      // a start in granule 14 or 15 passes the lane filter
  output logic [1:0]    resolved,      // such starts of the last beat that match by this beat's OpCode

  output logic [1:0][3:0] count        // matches of two cycles before, in two halves
);

  // FILTER
  logic        enable;
  logic [7:0]  lane_mask;
  logic [7:0]  opcode;
  logic [7:0]  opcode_mask;

  // The clear empties the counts and every record in progress as a reset does, so the compare
  // itself need not see it.
  assign enable = cfg_control[0] & cfg_control[1 + int'(DIRECTION)] & beat_valid;
  assign lane_mask = cfg_control[15:8];
  assign opcode = cfg_control[23:16];
  assign opcode_mask = cfg_control[31:24];

  // GRANULE COMPARE
  // A start in granule g has its lane in byte 1 of the granule and its OpCode (packet byte 8) in
  // byte 1 of granule g + 2. For granules 14 and 15 that byte is in the next beat.
  logic [15:0] lane_ok;
  logic [15:0] opcode_ok;
  logic [13:0] match;

  for (genvar g = 0; g < 16; g++) begin : g_granule
    logic [3:0] lane_field;
    logic [7:0] opcode_field;

    assign lane_field = beat_data[32*g+15:32*g+12];
    assign opcode_field = beat_data[32*g+15:32*g+8];
    assign lane_ok[g] = enable & beat_start[g] & ~lane_field[3] & lane_mask[lane_field[2:0]];
    assign opcode_ok[g] = (((opcode_field ^ opcode) & opcode_mask) == 8'd0);
  end

  assign match = lane_ok[13:0] & opcode_ok[15:2];
  assign match_any = (match != 14'd0);
  assign late_any = (lane_ok[15:14] != 2'd0);

  always_comb begin
    match_first = '0;
    for (int g = 13; g >= 0; g--) begin
      if (match[g]) begin
        match_first = 4'(g);
      end
    end
  end

  // LATE STARTS
  // Held from one valid beat to the next, which holds their OpCode in granules 0 and 1.
  logic [1:0] pending;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending <= '0;
    end else if (beat_valid) begin
      pending <= lane_ok[15:14];
    end
  end

  assign resolved = pending & opcode_ok[1:0] & {2{beat_valid}};

  // MATCH COUNT
  // The matches of a cycle are registered, then summed in two halves of eight bits, each a tree of
  // pairs, one cycle later.
  logic [15:0]     matched;
  logic [1:0][3:0] next_count;

  assign next_count[0] = ones_count({matched[14], matched[6:0]});
  assign next_count[1] = ones_count({matched[15], matched[13:7]});

  function automatic logic [3:0] ones_count(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] nibbles;
    for (int k = 0; k < 4; k++) begin
      pairs[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      nibbles[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k+1]};
    end
    ones_count = {1'b0, nibbles[0]} + {1'b0, nibbles[1]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      matched <= '0;
      count <= '0;
    end else begin
      matched <= {resolved, match};
      count <= next_count;
    end
  end

endmodule
