// Receive path: delineation, CRC check and credit tracking of the PCS receive beats.
module llx_rx_path
  import llx_pkg::*;
  import llx_crc_pkg::*;
  import llx_rx_pkg::*;
#(
  parameter int CRC_SLOTS = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          pcs_rx_valid,
  input  logic [511:0]                  pcs_rx_data,
  input  logic [63:0]                   pcs_rx_ctrl,
  input  logic                          cfg_rx_enable,
  input  logic [12:0]                   cfg_rx_max_bytes,
  output logic                          beat_valid,
  output logic [511:0]                  beat_data,
  output logic [CRC_SLOTS:0]            seg_valid,
  output logic [CRC_SLOTS:0][2:0]       seg_lane,
  output logic [CRC_SLOTS:0][3:0]       seg_first,
  output logic [CRC_SLOTS:0][3:0]       seg_last,
  output logic [CRC_SLOTS:0]            seg_sop,
  output logic [CRC_SLOTS:0]            seg_eop,
  output logic [CRC_SLOTS:0]            seg_empty,
  output logic [CRC_SLOTS-1:0]          end_valid,
  output logic [CRC_SLOTS-1:0][2:0]     end_lane,
  output logic [CRC_SLOTS-1:0][3:0]     end_status,
  output logic [CRC_SLOTS-1:0][15:0]    end_vcrc,
  output logic [CRC_SLOTS-1:0][10:0]    end_granules,
  input  logic [LANES-1:0][9:0]         free_blocks,
  input  logic [LANES-1:0][8:0]         free_desc,
  input  logic [LANES-1:0]              override_valid,
  input  logic [LANES-1:0][11:0]        override_credit,
  output logic [LANES-1:0][11:0]        our_fccl,
  output logic [LANES-1:0][11:0]        rx_credit,
  output logic [LANES-1:0][11:0]        rx_abr,
  output logic [LANES-1:0][11:0]        dev_fccl,
  output logic [LANES-1:0]              dev_fccl_valid,
  output logic                          cap_valid,
  output logic [511:0]                  cap_data,
  output logic [15:0]                   cap_start,
  output logic [3:0][3:0]               stat
);

  localparam int SEGMENTS = CRC_SLOTS + 1;

  // INPUT REGISTER
  logic         input_valid;
  logic [511:0] input_data;
  logic [63:0]  input_ctrl;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pcs_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pcs_rx_valid) begin
      input_data <= pcs_rx_data;
      input_ctrl <= pcs_rx_ctrl;
    end
  end

  // LENGTH LIMIT
  // A packet of RX_MAX_BYTES or less ends by granule index (RX_MAX_BYTES + 2) / 4 - 1,
  // which is RX_MAX_BYTES / 4 with bit 1 added, less one. The limit and its cut position
  // per start slot are registered here, off the beat path.
  logic [10:0]      max_index;
  logic [15:0][4:0] max_cut;
  logic [10:0]      max_words;

  assign max_words = cfg_rx_max_bytes[12:2];

  always_ff @(posedge clk) begin
    if (cfg_rx_max_bytes[1]) begin
      max_index <= (max_words != 11'd0) ? max_words : 11'd1;
    end else begin
      max_index <= (max_words > 11'd1) ? max_words - 11'd1 : 11'd1;
    end
    for (int i = 0; i < GRANULES; i++) begin
      max_cut[i] <= (max_index <= 11'(31 - i)) ? 5'(max_index[4:0] + 5'(i) - 5'd1) : FAR;
    end
  end

  // DELINEATION
  rx_decoded_t     decoded;
  logic [511:0]    decoded_data;
  rx_delineated_t  delineated;
  rx_entry_t       entry;
  logic            has_segment;
  logic            drop;
  logic            split_waiting;

  llx_rx_decode u_decode (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (input_valid),
    .in_data       (input_data),
    .in_ctrl       (input_ctrl),
    .cfg_rx_enable (cfg_rx_enable),
    .max_index     (max_index),
    .max_cut       (max_cut),
    .out           (decoded),
    .out_data      (decoded_data)
  );

  llx_rx_delineate u_delineate (
    .clk       (clk),
    .rst       (rst),
    .in        (decoded),
    .in_data   (decoded_data),
    .max_index (max_index),
    .drop      (drop),
    .out       (delineated)
  );

  llx_rx_classify #(.CRC_SLOTS(CRC_SLOTS)) u_classify (
    .in          (delineated),
    .entry       (entry),
    .has_segment (has_segment)
  );

  // CAPTURE TAP
  assign cap_valid = delineated.valid;
  assign cap_data = delineated.data;
  assign cap_start = delineated.sdp;

  // SPLIT AND CRC ENGINE
  // One CRC slot takes full rate only from 66-byte packets, which never split, so its queue is short.
  localparam int SPLIT_DEPTH = (CRC_SLOTS == 1) ? 2 : RX_SPLIT_DEPTH;

  logic                        part_valid;
  logic                        part_last;
  logic [511:0]                part_data;
  rx_segment_t [SEGMENTS-1:0]  part_segments;
  rx_ending_t [SEGMENTS-1:0]   part_endings;
  logic [10:0]                 part_run_index;
  logic                        crc_in_valid;
  logic [511:0]                crc_icrc_data;
  logic [511:0]                crc_vcrc_data;
  logic [15:0]                 crc_start;
  logic [15:0]                 crc_end;
  logic [CRC_SLOTS-1:0]        crc_valid;
  logic [CRC_SLOTS-1:0][3:0]   crc_granule;
  logic [CRC_SLOTS-1:0][31:0]  crc_icrc;
  logic [CRC_SLOTS-1:0][15:0]  crc_vcrc_state;

  llx_rx_split #(
    .CRC_SLOTS (CRC_SLOTS),
    .DEPTH     (SPLIT_DEPTH)
  ) u_split (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (delineated.valid & has_segment),
    .in_entry       (entry),
    .in_data        (delineated.data),
    .drop           (drop),
    .waiting        (split_waiting),
    .crc_valid      (crc_in_valid),
    .crc_icrc_data  (crc_icrc_data),
    .crc_vcrc_data  (crc_vcrc_data),
    .crc_start      (crc_start),
    .crc_end        (crc_end),
    .part_valid     (part_valid),
    .part_last      (part_last),
    .part_data      (part_data),
    .part_segments  (part_segments),
    .part_endings   (part_endings),
    .part_run_index (part_run_index)
  );

  llx_crc_engine #(.CRC_SLOTS(CRC_SLOTS)) u_crc (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (crc_in_valid),
    .in_icrc_data   (crc_icrc_data),
    .in_vcrc_data   (crc_vcrc_data),
    .in_start       (crc_start),
    .in_end         (crc_end),
    .out_valid      (crc_valid),
    .out_granule    (crc_granule),
    .out_icrc       (crc_icrc),
    .out_vcrc_state (crc_vcrc_state)
  );

  // CHECK AND OUTPUTS
  llx_rx_check #(.CRC_SLOTS(CRC_SLOTS)) u_check (
    .clk            (clk),
    .rst            (rst),
    .part_valid     (part_valid),
    .part_last      (part_last),
    .part_data      (part_data),
    .part_segments  (part_segments),
    .part_endings   (part_endings),
    .part_run_index (part_run_index),
    .part_crc_end   (crc_end),
    .crc_valid      (crc_valid),
    .crc_granule    (crc_granule),
    .crc_icrc       (crc_icrc),
    .crc_vcrc_state (crc_vcrc_state),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .seg_valid      (seg_valid),
    .seg_lane       (seg_lane),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_sop        (seg_sop),
    .seg_eop        (seg_eop),
    .seg_empty      (seg_empty),
    .end_valid      (end_valid),
    .end_lane       (end_lane),
    .end_status     (end_status),
    .end_vcrc       (end_vcrc),
    .end_granules   (end_granules)
  );

  // LINK PACKETS, CREDITS AND STATISTICS
  llx_rx_link u_link (
    .clk             (clk),
    .rst             (rst),
    .in              (delineated),
    .overflow        (drop),
    .split_waiting   (split_waiting),
    .free_blocks     (free_blocks),
    .free_desc       (free_desc),
    .override_valid  (override_valid),
    .override_credit (override_credit),
    .our_fccl        (our_fccl),
    .rx_credit       (rx_credit),
    .rx_abr          (rx_abr),
    .dev_fccl        (dev_fccl),
    .dev_fccl_valid  (dev_fccl_valid),
    .stat            (stat)
  );

  // ASSERTIONS
  // End records follow the packet ends of the segments in order, at most END_LAG cycles later.
  localparam int END_LAG = CRC_LATENCY + 1;

  logic [SEGMENTS-1:0]  segment_order;
  logic [SEGMENTS-1:0]  eop_segments;
  logic [15:0][2:0]     eop_lane;
  logic [15:0][7:0]     eop_time;
  logic [3:0]           eop_write;
  logic [3:0]           eop_read;
  logic [7:0]           now;

  always_comb begin
    eop_segments = seg_valid & seg_eop;
    segment_order = '1;
    for (int k = 0; k < SEGMENTS; k++) begin
      segment_order[k] = ~seg_valid[k] | (seg_first[k] <= seg_last[k]);
      if (k > 0) begin
        segment_order[k] = segment_order[k] & (~seg_valid[k] | (seg_valid[k-1] & (seg_last[k-1] < seg_first[k])));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      eop_write <= '0;
      eop_read <= '0;
    end else begin
      logic [3:0] write;
      logic [3:0] read;
      write = eop_write;
      read = eop_read;
      now <= now + 8'd1;
      assert (!crc_in_valid || $countones(crc_end) <= CRC_SLOTS)
        else $error("more than %0d ICRC ends in one engine beat", CRC_SLOTS);
      assert (&segment_order)
        else $error("receive segments out of order");
      assert ($countones(eop_segments) <= CRC_SLOTS)
        else $error("more packet ends than CRC slots in one part");
      for (int j = 0; j < CRC_SLOTS; j++) begin
        if (end_valid[j]) begin
          assert (read != write && eop_lane[read] == end_lane[j] && 8'(now - eop_time[read]) <= 8'(END_LAG))
            else $error("end record %0d does not match the oldest packet end", j);
          read = read + 4'd1;
        end
      end
      for (int k = 0; k < SEGMENTS; k++) begin
        if (eop_segments[k]) begin
          eop_lane[write] <= seg_lane[k];
          eop_time[write] <= now;
          write = write + 4'd1;
        end
      end
      eop_write <= write;
      eop_read <= read;
    end
  end

endmodule
