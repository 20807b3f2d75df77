// Data packet delineation across beats, and the checks of flow control packets.
module llx_rx_delineate
  import llx_pkg::*;
  import llx_rx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  rx_decoded_t     in,
  input  logic [511:0]    in_data,
  input  logic [10:0]     max_index,
  input  logic            drop,               // the beat in the output register is lost
  output rx_delineated_t  out
);

  // RUNNING PACKET
  // The packet that runs on into the next beat. Its cut position is kept relative to the
  // next beat's granule 0. A start in granule 15 leaves the header for the next beat.
  logic        run_active;
  logic        run_stored;
  logic [2:0]  run_lane;
  logic        run_lane_ok;
  logic [10:0] run_index;
  logic        run_header;
  logic [10:0] run_cut;
  logic        run_icrc;

  // PACKETS STARTED IN THE BEAT
  logic [15:0] length_cut;
  logic [15:0] icrc_end;
  logic [15:0] ends;

  always_comb begin
    length_cut = '0;
    icrc_end = '0;
    ends = '0;
    for (int s = 0; s < GRANULES; s++) begin
      logic [4:0] cut;
      logic [4:0] next_start;
      logic [4:0] next_end;
      logic       start_cut;
      logic       ended;
      logic       cut_here;
      logic       icrc_here;

      cut = (s < 15) ? in.cut[s+1] : FAR;
      next_start = in.next_start[s];
      next_end = in.next_end[s];
      start_cut = (next_start != NONE) & (next_start <= next_end) & (next_start <= cut);
      ended = ~start_cut & (next_end != NONE) & (next_end <= cut);
      cut_here = ~start_cut & ~ended & (cut <= 5'd15);
      icrc_here = in.stored[s] & ((s < 15) ? in.icrc[s+1] : 1'b0) & (cut <= 5'd16) & (cut <= next_start) & (cut <= next_end);
      ends[s] = in.sdp[s] & (start_cut | ended | cut_here);

      for (int x = 0; x < GRANULES; x++) begin
        length_cut[x] = length_cut[x] | (in.sdp[s] & cut_here & (cut == 5'(x)));
        icrc_end[x] = icrc_end[x] | (icrc_here & (cut == 5'(x + 1)));
      end
    end
  end

  // PACKET RUNNING IN
  // The last beat may be lost at the split queue while this one is here, and the packet
  // then keeps nothing more.
  logic        run_stored_now;
  logic [4:0]  run_cut_here;
  logic        run_icrc_now;
  logic        run_start_cut;
  logic        run_ended;
  logic        run_cut_now;
  logic        run_ends;
  logic        run_icrc_here;
  logic [3:0]  run_last;

  assign run_stored_now = run_stored & ~drop;
  assign run_cut_here = run_header ? ((run_cut <= 11'd16) ? run_cut[4:0] : FAR) : in.cut[0];
  assign run_icrc_now = run_header ? run_icrc : in.icrc[0];
  assign run_start_cut = (in.first_start != NONE) & (in.first_start <= in.next_end[0]) & (in.first_start <= run_cut_here);
  assign run_ended = ~run_start_cut & (in.next_end[0] != NONE) & (in.next_end[0] <= run_cut_here);
  assign run_cut_now = ~run_start_cut & ~run_ended & (run_cut_here <= 5'd15);
  assign run_ends = run_active & (run_start_cut | run_ended | run_cut_now);
  assign run_icrc_here = run_active & run_stored_now & run_icrc_now & (run_cut_here != 5'd0) & (run_cut_here <= 5'd16)
                       & (run_cut_here <= in.first_start) & (run_cut_here <= in.next_end[0]);
  assign run_last = run_start_cut ? in.first_start[3:0] : (run_ended ? in.next_end[0][3:0] : run_cut_here[3:0]);

  logic [15:0] cut_vector;
  logic [15:0] icrc_vector;

  always_comb begin
    cut_vector = length_cut;
    icrc_vector = icrc_end;
    for (int x = 0; x < GRANULES; x++) begin
      cut_vector[x] = cut_vector[x] | (run_active & run_cut_now & (run_cut_here == 5'(x)));
      icrc_vector[x] = icrc_vector[x] | (run_icrc_here & (run_cut_here == 5'(x + 1)));
    end
  end

  // SEGMENTS
  // The running packet is segment 0, and each kept SDP starts the next one.
  logic [15:0][4:0] segment;

  always_comb begin
    for (int g = 0; g < GRANULES; g++) begin
      segment[g] = 5'(run_stored_now & run_active) + 5'($countones(in.stored & 16'((32'h2 << g) - 1))) - 5'd1;
    end
  end

  // NEXT RUNNING PACKET
  logic [3:0]  last;
  logic [3:0]  last_lane;
  logic        last_alive;
  logic [10:0] last_length;
  logic [10:0] last_cut;                      // relative to the next beat
  logic        last_icrc;
  logic [10:0] first_pktlen;
  logic [10:0] first_length;
  logic [10:0] first_cut;

  assign last = in.last_start;
  assign last_lane = in_data[32*last+12 +: 4];
  logic [15:0][4:0] cut_after;                // cut position of an SDP in the granule

  always_comb begin
    for (int s = 0; s < GRANULES - 1; s++) begin
      cut_after[s] = in.cut[s+1];
    end
    cut_after[15] = FAR;
  end

  assign last_alive = in.last_sdp & (in.next_end[last] == NONE) & (cut_after[last] >= 5'd16);
  assign last_length = (in.last_pktlen == 11'd0) ? 11'd1 : in.last_pktlen;
  assign last_cut = ((last_length <= max_index) ? last_length : max_index) + {7'h7F, last};
  assign last_icrc = (in.last_pktlen >= 11'd6) & (in.last_pktlen <= max_index);
  assign first_pktlen = {in_data[10:8], in_data[23:16]};
  assign first_length = (first_pktlen == 11'd0) ? 11'd1 : first_pktlen;
  assign first_cut = (first_length <= max_index) ? first_length : max_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
      run_stored <= 1'b0;
    end else if (in.valid) begin
      if (in.any_start) begin
        run_active <= last_alive;
        run_stored <= in.stored[last];
      end else begin
        run_active <= run_active & ~run_ends;
        run_stored <= run_stored_now;
      end
    end else begin
      run_stored <= run_stored_now;
    end
  end

  always_ff @(posedge clk) begin
    if (in.valid) begin
      if (in.any_start) begin
        run_lane <= last_lane[2:0];
        run_lane_ok <= ~last_lane[3];
        run_index <= 11'd16 - 11'(last);
        run_header <= last != 4'd15;
        run_cut <= last_cut;
        run_icrc <= last_icrc;
      end else begin
        run_index <= run_index + 11'd16;
        run_header <= 1'b1;
        run_cut <= (run_header ? run_cut : first_cut - 11'd1) - 11'd16;
        run_icrc <= run_icrc_now;
      end
    end
  end

  // FLOW CONTROL PACKETS
  // A flow control packet ends in the granule after its SLP, with EGP in byte 3 and no
  // start in byte 0. Two such ends need a granule that is both, so a pair of granules
  // holds at most one and one checker serves each pair: an SLP in the pair's even
  // granule leaves only the odd end possible. The output register still holds the beat
  // before this one, for a packet that starts in its granule 15.
  rx_delineated_t   delineated;
  logic             slp_last;                 // SLP in granule 15 of the last beat
  logic [15:0]      slp;
  logic [15:0]      slp_before;
  logic [15:0]      fc_shape;
  logic [7:0]       fc_good;
  logic [7:0]       fc_second;
  logic [7:0][3:0]  fc_lane;
  logic [7:0][11:0] fc_fctbs;
  logic [7:0][11:0] fc_fccl;

  assign slp = in.start & ~in.sdp;
  assign slp_before = {slp[14:0], slp_last};
  assign fc_shape = slp_before & in.endsym & ~in.ebp & ~in.start;

  for (genvar i = 0; i < 8; i++) begin : pair
    logic [31:0] packet_bytes;
    logic [15:0] crc_bytes;
    logic [15:0] lpcrc_bytes;
    logic [23:0] head_bytes;                  // bytes 1 to 3 of the SLP granule

    if (i == 0) begin : first
      assign head_bytes = fc_second[i] ? in_data[8 +: 24] : delineated.data[488 +: 24];
    end else begin : other
      assign head_bytes = fc_second[i] ? in_data[64*i+8 +: 24] : in_data[64*i-24 +: 24];
    end

    assign fc_second[i] = slp[2*i];
    assign packet_bytes = fc_second[i] ? {in_data[64*i+32 +: 8], head_bytes} : {in_data[64*i +: 8], head_bytes};
    assign crc_bytes = fc_second[i] ? in_data[64*i+40 +: 16] : in_data[64*i+8 +: 16];

    llx_lpcrc u_lpcrc (
      .fc_bytes    (packet_bytes),
      .lpcrc_bytes (lpcrc_bytes)
    );

    assign fc_good[i] = (fc_second[i] ? fc_shape[2*i+1] : fc_shape[2*i]) & (lpcrc_bytes == crc_bytes) & (packet_bytes[7:5] == 3'd0);
    assign fc_lane[i] = packet_bytes[23:20];
    assign fc_fctbs[i] = {packet_bytes[3:0], packet_bytes[15:8]};
    assign fc_fccl[i] = {packet_bytes[19:16], packet_bytes[31:24]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slp_last <= 1'b0;
    end else if (in.valid) begin
      slp_last <= slp[15];
    end
  end

  // DELINEATION REGISTER
  logic           delineated_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      delineated_valid <= 1'b0;
    end else begin
      delineated_valid <= in.valid;
    end
  end

  always_ff @(posedge clk) begin
    delineated.valid <= in.valid;
    delineated.data <= in_data;
    delineated.sdp <= in.sdp;
    delineated.start <= in.start;
    delineated.endsym <= in.endsym;
    delineated.ebp <= in.ebp;
    delineated.stored <= in.stored;
    delineated.dropped <= in.dropped;
    delineated.length_cut <= cut_vector;
    delineated.icrc_end <= icrc_vector;
    delineated.ends <= ends;
    delineated.segment <= segment;
    delineated.run_active <= run_active;
    delineated.run_stored <= run_active & run_stored_now;
    delineated.run_lane <= run_lane;
    delineated.run_lane_ok <= run_lane_ok;
    delineated.run_index <= run_index;
    delineated.run_covered <= ~(run_icrc_now & (run_cut_here == 5'd0));
    delineated.run_pending <= run_active & run_stored_now & run_icrc_now & (run_cut_here == 5'd0) & ~run_start_cut;
    delineated.run_ends <= run_ends;
    delineated.run_start_cut <= run_start_cut;
    delineated.run_last <= run_last;
    delineated.slp_resolved <= slp_before;
    delineated.fc_good <= fc_good;
    delineated.fc_second <= fc_second;
    delineated.fc_lane <= fc_lane;
    delineated.fc_fctbs <= fc_fctbs;
    delineated.fc_fccl <= fc_fccl;
  end

  always_comb begin
    out = delineated;
    out.valid = delineated_valid;
  end

endmodule
