// Transmit packet buffer: lane regions in two SRAM banks, descriptor queues and the send stream.
module llx_txbuf
  import llx_pkg::*;
  import llx_txbuf_pkg::*;
(
  input  logic                    link_clock,
  input  logic                    link_reset,
  input  logic                    half_clock,
  input  logic                    half_reset,
  input  logic [1:0]              link_phase,

  // CONFIGURATION
  input  logic [LANES-1:0][7:0]   cfg_region_base,
  input  logic [LANES-1:0][8:0]   cfg_region_rows,
  input  logic [LANES-1:0][7:0]   cfg_desc_base,
  input  logic [LANES-1:0][8:0]   cfg_desc_size,

  // GENERATOR TRANSFERS, ON THE HALF CLOCK
  input  logic                    in_valid,
  input  logic                    in_word_valid,
  input  logic [2:0]              in_lane,
  input  logic [1023:0]           in_data,
  input  logic [3:0]              in_desc_valid,
  input  logic [63:0]             in_desc,
  output logic [LANES-1:0]        lane_room,

  // SCHEDULER
  output logic [LANES-1:0]        pkt_ready,
  output logic [LANES-1:0][10:0]  pkt_granules,
  input  logic                    sched_valid,
  output logic                    sched_ready,
  input  logic [2:0]              sched_lane,
  input  logic                    sched_drop,

  // SEND STREAM
  output logic [511:0]            stream_data,
  output logic [4:0]              stream_count,
  output logic [15:0]             stream_sop,
  output logic [15:0]             stream_eop,
  input  logic [4:0]              stream_take
);

  // WRITE SLOT
  // A transfer is taken in the link cycle that follows the half edge which brought it, and its
  // word is written there, straight from the generator port's second stage.
  logic                   accept;
  logic                   word_write;
  logic [LANES-1:0][7:0]  write_offset;
  logic [LANES-1:0][7:0]  write_place;
  logic [LANES-1:0][9:0]  written_rows;
  logic [7:0]             write_row;
  logic [1:0][511:0]      write_half;

  assign accept = in_valid & ~link_phase[0] & ~link_reset & ~half_reset;
  assign word_write = accept & in_word_valid;
  assign write_row = write_place[in_lane];

  // Odd lanes keep the first half of each word in bank 1, so that lanes sent in turn with
  // packets of one length read from both banks.
  assign write_half[0] = in_lane[0] ? in_data[1023:512] : in_data[511:0];
  assign write_half[1] = in_lane[0] ? in_data[511:0] : in_data[1023:512];

  always_ff @(posedge link_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (link_reset) begin
        write_offset[lane] <= '0;
        write_place[lane] <= cfg_region_base[lane];
        written_rows[lane] <= '0;
      end else if (word_write && in_lane == 3'(lane)) begin
        written_rows[lane] <= written_rows[lane] + 10'd1;
        if (9'(write_offset[lane]) + 9'd1 == cfg_region_rows[lane]) begin
          write_offset[lane] <= '0;
          write_place[lane] <= cfg_region_base[lane];
        end else begin
          write_offset[lane] <= write_offset[lane] + 8'd1;
          write_place[lane] <= write_place[lane] + 8'd1;
        end
      end
    end
  end

  // DESCRIPTORS AND SCHEDULING
  logic                   group_room;
  logic [LANES-1:0]       desc_room;
  logic                   sched_fire;
  packet_t                sched_packet;
  logic [1:0]             file_write;
  logic [1:0][6:0]        file_write_address;
  logic [1:0][63:0]       file_write_data;
  logic [1:0]             file_read;
  logic [1:0][6:0]        file_read_address;
  logic [1:0][63:0]       file_read_data;

  assign sched_fire = sched_valid & sched_ready;

  llx_txbuf_desc u_queues (
    .clk                (link_clock),
    .rst                (link_reset),
    .cfg_desc_base      (cfg_desc_base),
    .cfg_desc_size      (cfg_desc_size),
    .cfg_region_rows    (cfg_region_rows),
    .group_push         (accept & |in_desc_valid),
    .group_valid        (in_desc_valid),
    .group_desc         (in_desc),
    .group_room         (group_room),
    .desc_room          (desc_room),
    .written_rows       (written_rows),
    .pkt_ready          (pkt_ready),
    .pkt_granules       (pkt_granules),
    .sched_fire         (sched_fire),
    .sched_lane         (sched_lane),
    .sched_drop         (sched_drop),
    .sched_packet       (sched_packet),
    .file_write         (file_write),
    .file_write_address (file_write_address),
    .file_write_data    (file_write_data),
    .file_read          (file_read),
    .file_read_address  (file_read_address),
    .file_read_data     (file_read_data)
  );

  llx_regfile_128x64 u_desc_0 (
    .write_clk     (link_clock),
    .write         (file_write[0]),
    .write_address (file_write_address[0]),
    .write_data    (file_write_data[0]),
    .read_clk      (link_clock),
    .read          (file_read[0]),
    .read_address  (file_read_address[0]),
    .read_data     (file_read_data[0])
  );

  llx_regfile_128x64 u_desc_1 (
    .write_clk     (link_clock),
    .write         (file_write[1]),
    .write_address (file_write_address[1]),
    .write_data    (file_write_data[1]),
    .read_clk      (link_clock),
    .read          (file_read[1]),
    .read_address  (file_read_address[1]),
    .read_data     (file_read_data[1])
  );

  // SEND QUEUE, READS AND PLAN
  logic [1:0]             pool_room;
  logic [1:0]             read_issue;
  logic [1:0][7:0]        read_row;
  logic [2:0]             segment_space;
  logic [1:0]             plan_push;
  segment_t [1:0]         plan_segment;

  llx_txbuf_send u_send (
    .clk             (link_clock),
    .rst             (link_reset),
    .read_slot       (link_phase[0]),
    .cfg_region_base (cfg_region_base),
    .cfg_region_rows (cfg_region_rows),
    .sched_fire      (sched_fire),
    .sched_packet    (sched_packet),
    .sched_ready     (sched_ready),
    .pool_room       (pool_room),
    .read_issue      (read_issue),
    .read_row        (read_row),
    .segment_space   (segment_space),
    .plan_push       (plan_push),
    .plan_segment    (plan_segment)
  );

  // BUFFER MACROS
  // Write slots are the link cycles of phases 0 and 2, read slots those of phases 1 and 3.
  logic [1:0]             bank_enable;
  logic [1:0][7:0]        bank_address;
  logic [1:0][511:0]      bank_read;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank] = link_phase[0] ? read_issue[bank] : word_write;
      bank_address[bank] = link_phase[0] ? read_row[bank] : write_row;
    end
  end

  llx_sram_256x128 u_mem_b0_0 (
    .clk        (link_clock),
    .enable     (bank_enable[0]),
    .write      (~link_phase[0]),
    .address    (bank_address[0]),
    .write_data (write_half[0][127:0]),
    .read_data  (bank_read[0][127:0])
  );

  llx_sram_256x128 u_mem_b0_1 (
    .clk        (link_clock),
    .enable     (bank_enable[0]),
    .write      (~link_phase[0]),
    .address    (bank_address[0]),
    .write_data (write_half[0][255:128]),
    .read_data  (bank_read[0][255:128])
  );

  llx_sram_256x128 u_mem_b0_2 (
    .clk        (link_clock),
    .enable     (bank_enable[0]),
    .write      (~link_phase[0]),
    .address    (bank_address[0]),
    .write_data (write_half[0][383:256]),
    .read_data  (bank_read[0][383:256])
  );

  llx_sram_256x128 u_mem_b0_3 (
    .clk        (link_clock),
    .enable     (bank_enable[0]),
    .write      (~link_phase[0]),
    .address    (bank_address[0]),
    .write_data (write_half[0][511:384]),
    .read_data  (bank_read[0][511:384])
  );

  llx_sram_256x128 u_mem_b1_0 (
    .clk        (link_clock),
    .enable     (bank_enable[1]),
    .write      (~link_phase[0]),
    .address    (bank_address[1]),
    .write_data (write_half[1][127:0]),
    .read_data  (bank_read[1][127:0])
  );

  llx_sram_256x128 u_mem_b1_1 (
    .clk        (link_clock),
    .enable     (bank_enable[1]),
    .write      (~link_phase[0]),
    .address    (bank_address[1]),
    .write_data (write_half[1][255:128]),
    .read_data  (bank_read[1][255:128])
  );

  llx_sram_256x128 u_mem_b1_2 (
    .clk        (link_clock),
    .enable     (bank_enable[1]),
    .write      (~link_phase[0]),
    .address    (bank_address[1]),
    .write_data (write_half[1][383:256]),
    .read_data  (bank_read[1][383:256])
  );

  llx_sram_256x128 u_mem_b1_3 (
    .clk        (link_clock),
    .enable     (bank_enable[1]),
    .write      (~link_phase[0]),
    .address    (bank_address[1]),
    .write_data (write_half[1][511:384]),
    .read_data  (bank_read[1][511:384])
  );

  // STAGING AND SEND WINDOW
  logic [LANES-1:0][9:0]  free_rows;

  llx_txbuf_stage u_stage (
    .clk           (link_clock),
    .rst           (link_reset),
    .read_issue    (read_issue),
    .read_data     (bank_read),
    .pool_room     (pool_room),
    .plan_push     (plan_push),
    .plan_segment  (plan_segment),
    .segment_space (segment_space),
    .free_rows     (free_rows),
    .stream_data   (stream_data),
    .stream_count  (stream_count),
    .stream_sop    (stream_sop),
    .stream_eop    (stream_eop),
    .stream_take   (stream_take)
  );

  // LANE ROOM
  // A lane takes transfers while it has room for four more rows and sixteen more descriptors,
  // which covers every transfer that can still arrive after this flag drops: the one in each
  // generator port stage and the two sent while gen_ready follows the flag.
  always_ff @(posedge half_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [9:0] used_rows;
      used_rows = written_rows[lane] - free_rows[lane];
      if (half_reset || link_reset) begin
        lane_room[lane] <= 1'b0;
      end else begin
        lane_room[lane] <= used_rows + 10'(TX_INFLIGHT_ROWS) <= 10'(cfg_region_rows[lane]) && desc_room[lane] && group_room;
      end
    end
  end

endmodule
