// Flow control updates, per-lane credit of the receive side and the receive statistics.
module llx_rx_link
  import llx_pkg::*;
  import llx_rx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  rx_delineated_t          in,
  input  logic                    overflow,
  input  logic                    split_waiting,
  input  logic [LANES-1:0][9:0]   free_blocks,
  input  logic [LANES-1:0][8:0]   free_desc,
  input  logic [LANES-1:0]        override_valid,
  input  logic [LANES-1:0][11:0]  override_credit,
  output logic [LANES-1:0][11:0]  our_fccl,
  output logic [LANES-1:0][11:0]  rx_credit,
  output logic [LANES-1:0][11:0]  rx_abr,
  output logic [LANES-1:0][11:0]  dev_fccl,
  output logic [LANES-1:0]        dev_fccl_valid,
  output logic [3:0][3:0]         stat
);

  // LANE UPDATES OF THE BEAT
  // The last good flow control packet of a lane sets its ABR to FCTBS; data packets that
  // end after it in the beat add their blocks on top. Every packet that starts and ends
  // in one beat holds at most 62 bytes, one block.
  logic [LANES-1:0]        beat_fc;
  logic [LANES-1:0][11:0]  beat_fctbs;
  logic [LANES-1:0][11:0]  beat_fccl;
  logic [LANES-1:0][4:0]   beat_packets;
  logic [LANES-1:0][7:0]   beat_blocks;
  logic [11:0]             run_granules;
  logic [7:0]              run_blocks;

  // A packet that ends at a start symbol is 4n - 1 bytes long, any other 4n + 2.
  assign run_granules = 12'(in.run_index) + 12'(in.run_last);
  assign run_blocks = 8'((run_granules + (in.run_start_cut ? 12'd15 : 12'd16)) >> 4);

  // A data packet that starts in granule s lies after every flow control packet that
  // ends in a pair below s / 2 + 1: no such packet can end in pair s / 2.
  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      logic [7:0]  match;
      logic [7:0]  later;                     // a match in a higher pair
      logic [4:0]  latest;
      logic [2:0]  pair;
      logic [15:0] counted;
      for (int i = 0; i < 8; i++) begin
        match[i] = in.fc_good[i] & (in.fc_lane[i] == 4'(v));
      end
      for (int i = 0; i < 8; i++) begin
        later[i] = |(match >> (i + 1));
      end
      latest = highest({8'd0, match});
      pair = latest[2:0];
      for (int s = 0; s < GRANULES; s++) begin
        counted[s] = in.sdp[s] & in.ends[s] & (in.data[32*s+12 +: 4] == 4'(v)) & ~later[s/2];
      end
      beat_fc[v] = in.valid & |match;
      beat_fctbs[v] = in.fc_fctbs[pair];
      beat_fccl[v] = in.fc_fccl[pair];
      beat_packets[v] = in.valid ? 5'($countones(counted)) : 5'd0;
      beat_blocks[v] = (in.valid & in.run_ends & in.run_lane_ok & (in.run_lane == 3'(v))) ? run_blocks : 8'd0;
    end
  end

  logic [LANES-1:0]        lane_fc;
  logic [LANES-1:0][11:0]  lane_fctbs;
  logic [LANES-1:0][4:0]   lane_packets;
  logic [LANES-1:0][7:0]   lane_blocks;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_fc <= '0;
      lane_packets <= '0;
      lane_blocks <= '0;
    end else begin
      lane_fc <= beat_fc;
      lane_packets <= beat_packets;
      lane_blocks <= beat_blocks;
    end
  end

  always_ff @(posedge clk) begin
    lane_fctbs <= beat_fctbs;
  end

  // CREDITS
  // The registers that drive outputs hold their values inverted: the flip-flops have only an
  // inverted output, which then needs no inverter, and the logic before them inverts for free.
  logic [LANES-1:0][11:0] abr;
  logic [LANES-1:0][11:0] abr_n;
  logic [LANES-1:0][11:0] credit_n;
  logic [LANES-1:0][11:0] fccl_n;
  logic [LANES-1:0][11:0] device_fccl_n;

  assign abr = ~abr_n;
  assign rx_abr = abr;
  assign rx_credit = ~credit_n;
  assign our_fccl = ~fccl_n;
  assign dev_fccl = ~device_fccl_n;

  // The last flow control packet of the beat sets ABR; data packets that end after it add to it.
  always_ff @(posedge clk) begin
    if (rst) begin
      abr_n <= '1;
    end else begin
      for (int v = 0; v < LANES; v++) begin
        if (lane_fc[v]) begin
          abr_n[v] <= ~(lane_fctbs[v] + 12'(lane_packets[v]));
        end else begin
          abr_n[v] <= ~(abr[v] + 12'(lane_packets[v]) + 12'(lane_blocks[v]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dev_fccl_valid <= '0;
    end else begin
      dev_fccl_valid <= dev_fccl_valid | beat_fc;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < LANES; v++) begin
      if (beat_fc[v]) begin
        device_fccl_n[v] <= ~beat_fccl[v];
      end
    end
  end

  // The buffer's counts are registered where they are made. Free descriptor entries are at
  // most 511, so the cap of 2047 on the credit never applies.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_n <= '1;
    end else begin
      for (int v = 0; v < LANES; v++) begin
        logic [9:0] room;
        room = (free_blocks[v] < 10'(free_desc[v])) ? free_blocks[v] : 10'(free_desc[v]);
        credit_n[v] <= ~(override_valid[v] ? override_credit[v] : 12'(room));
      end
    end
  end

  // FCCL
  // A packet counts in ABR up to two cycles before the rows and the descriptor entry that it takes
  // leave the buffer's free counts, and more while its beat waits in the split queue. FCCL therefore
  // takes ABR from two cycles back and holds while such a beat waits, so that it never advertises
  // room that a received packet already holds.
  logic [1:0][LANES-1:0][11:0] abr_history;
  logic [2:0]                  waited;

  always_ff @(posedge clk) begin
    if (rst) begin
      abr_history <= '0;
      waited <= '0;
    end else begin
      abr_history <= {abr_history[0], abr};
      waited <= {waited[1:0], split_waiting};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fccl_n <= '1;
    end else if (!waited[2]) begin
      for (int v = 0; v < LANES; v++) begin
        fccl_n[v] <= ~(abr_history[1][v] + rx_credit[v]);
      end
    end
  end

  // STATISTICS
  // A beat can hold 16 dropped packets or bad link packets, one more than an increment
  // carries, so the excess is passed on in the next cycle.
  logic [3:0] good_links;
  logic [4:0] resolved_links;
  logic [4:0] dropped;
  logic       lost;
  logic [3:0] bad_carry;
  logic [3:0] dropped_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      good_links <= '0;
      resolved_links <= '0;
      dropped <= '0;
      lost <= 1'b0;
    end else begin
      good_links <= in.valid ? 4'($countones(in.fc_good)) : 4'd0;
      resolved_links <= in.valid ? 5'($countones(in.slp_resolved)) : 5'd0;
      dropped <= in.valid ? 5'($countones(in.dropped)) : 5'd0;
      lost <= overflow;
    end
  end

  function automatic logic [7:0] capped(logic [4:0] count, logic [3:0] carry);
    logic [5:0] total;
    logic [3:0] increment;
    logic [5:0] rest;
    total = 6'(count) + 6'(carry);
    increment = (total > 6'd15) ? 4'd15 : total[3:0];
    rest = total - 6'(increment);
    return {(rest > 6'd15) ? 4'd15 : rest[3:0], increment};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      stat <= '0;
      bad_carry <= '0;
      dropped_carry <= '0;
    end else begin
      stat[0] <= good_links;
      {bad_carry, stat[1]} <= capped(resolved_links - 5'(good_links), bad_carry);
      {dropped_carry, stat[2]} <= capped(dropped, dropped_carry);
      stat[3] <= {3'd0, lost};
    end
  end

endmodule
