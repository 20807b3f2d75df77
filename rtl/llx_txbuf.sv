// Transmit packet buffer: lane regions in two SRAM banks, descriptor queues and the send stream.
module llx_txbuf
  import llx_pkg::*;
  import llx_txbuf_pkg::*;
#(
  parameter int CRC_SLOTS = 1
) (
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
  input  logic [LANES-1:0]        cfg_region_written,  // either region of the lane written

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
  // the packets behind the head: the next one, and at two and three slots also the third and fourth
  output logic [LANES-1:0][(CRC_SLOTS > 1 ? 3 : 1)-1:0]       pkt_next_ready,
  output logic [LANES-1:0][(CRC_SLOTS > 1 ? 3 : 1)-1:0][10:0] pkt_next_granules,
  input  logic                    sched_valid,
  output logic                    sched_ready,
  input  logic [2:0]              sched_lane,
  input  logic                    sched_drop,
  input  logic                    sched_pair,

  // SEND STREAM
  output logic [511:0]            stream_data,
  output logic [5:0]              stream_count,
  output logic [6:0]              stream_ahead,
  input  logic [3:0]              stream_first,
  input  logic [4:0]              stream_second,
  input  logic [4:0]              stream_third,
  input  logic [4:0]              stream_take
);

  localparam int POOL_DEPTH = pool_depth(CRC_SLOTS);
  localparam int ENTRY_BITS = $clog2(POOL_DEPTH);

  // WRITE SLOT
  // A transfer is taken in the link cycle that follows the half edge which brought it, and its
  // word is written there, straight from the generator port's second stage.
  logic                   accept;
  logic                   word_write;
  logic [LANES-1:0][7:0]  write_offset;
  logic [LANES-1:0][9:0]  written_rows;
  logic [7:0]             write_row;
  logic [1:0][511:0]      write_half;

  assign accept = in_valid & ~link_phase[0] & ~link_reset & ~half_reset;
  assign word_write = accept & in_word_valid;
  assign write_row = cfg_region_base[in_lane] + write_offset[in_lane];

  // Odd lanes keep the first half of each word in bank 1, so that lanes sent in turn with
  // packets of one length read from both banks.
  assign write_half[0] = in_lane[0] ? in_data[1023:512] : in_data[511:0];
  assign write_half[1] = in_lane[0] ? in_data[511:0] : in_data[1023:512];

  always_ff @(posedge link_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (link_reset || cfg_region_written[lane]) begin
        write_offset[lane] <= '0;
        written_rows[lane] <= '0;
      end else if (word_write && in_lane == 3'(lane)) begin
        written_rows[lane] <= written_rows[lane] + 10'd1;
        if (9'(write_offset[lane]) + 9'd1 == cfg_region_rows[lane]) begin
          write_offset[lane] <= '0;
        end else begin
          write_offset[lane] <= write_offset[lane] + 8'd1;
        end
      end
    end
  end

  // DESCRIPTORS AND HAND-OVER
  logic                   group_room;
  logic [LANES-1:0][8:0]  desc_used;
  logic                   sched_fire;
  packet_t                sched_packet;
  packet_t                sched_second;
  logic [1:0]             done_valid;
  logic [1:0][2:0]        done_lane;
  logic [1:0][9:0]        done_row;
  logic [LANES-1:0][9:0]  free_rows;
  logic [1:0]             file_write;
  logic [1:0][6:0]        file_write_address;
  logic [1:0][63:0]       file_write_data;
  logic [1:0]             file_read;
  logic [1:0][6:0]        file_read_address;
  logic [1:0][63:0]       file_read_data;

  assign sched_fire = sched_valid & sched_ready;

  logic [LANES-1:0]       next_ready;
  logic [LANES-1:0][10:0] next_granules;
  logic [LANES-1:0]       third_ready;
  logic [LANES-1:0][10:0] third_granules;
  logic [LANES-1:0]       fourth_ready;
  logic [LANES-1:0][10:0] fourth_granules;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shown
    if (CRC_SLOTS > 1) begin : g_deep
      assign pkt_next_ready[lane] = {fourth_ready[lane], third_ready[lane], next_ready[lane]};
      assign pkt_next_granules[lane] = {fourth_granules[lane], third_granules[lane], next_granules[lane]};
    end else begin : g_next
      assign pkt_next_ready[lane] = next_ready[lane];
      assign pkt_next_granules[lane] = next_granules[lane];
    end
  end

  llx_txbuf_desc #(.CRC_SLOTS(CRC_SLOTS)) u_queues (
    .clk                (link_clock),
    .rst                (link_reset),
    .cfg_desc_base      (cfg_desc_base),
    .cfg_desc_size      (cfg_desc_size),
    .cfg_region_base    (cfg_region_base),
    .cfg_region_rows    (cfg_region_rows),
    .region_written     (cfg_region_written),
    .group_push         (accept & |in_desc_valid),
    .group_valid        (in_desc_valid),
    .group_desc         (in_desc),
    .group_room         (group_room),
    .desc_used          (desc_used),
    .written_rows       (written_rows),
    .pkt_ready          (pkt_ready),
    .pkt_granules       (pkt_granules),
    .pkt_next_ready     (next_ready),
    .pkt_next_granules  (next_granules),
    .pkt_third_ready    (third_ready),
    .pkt_third_granules (third_granules),
    .pkt_fourth_ready   (fourth_ready),
    .pkt_fourth_granules (fourth_granules),
    .sched_fire         (sched_fire),
    .sched_lane         (sched_lane),
    .sched_drop         (sched_drop),
    .sched_pair         (sched_pair),
    .sched_packet       (sched_packet),
    .sched_second       (sched_second),
    .done_valid         (done_valid),
    .done_lane          (done_lane),
    .done_row           (done_row),
    .free_rows          (free_rows),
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

  // SEND QUEUE, READS AND WINDOWS
  logic [7:0]             read_issue;
  logic [7:0][7:0]        read_row;
  logic [7:0]             capture;
  logic [7:0][ENTRY_BITS-1:0] capture_entry;
  logic [7:0][POOL_DEPTH-1:0] head_entry;
  logic [1:0][2:0]        window_lane;
  logic [1:0][3:0]        window_slot;
  logic [1:0]             window_half;
  logic [1:0][3:0]        window_shift;
  logic [7:0]             window_rank;
  logic [1:0]             window_rest;
  logic                   copy_valid;
  logic [1:0]             copy_quarter;
  logic [3:1]             copy_beyond;
  logic [2:0]             third_lane;
  logic [3:0]             third_slot;
  logic                   third_half;
  logic [3:0]             third_shift;
  logic [7:0][1:0]        third_rank;
  logic                   third_rest;
  logic                   copy_second_valid;
  logic [1:0]             copy_second_quarter;

  llx_txbuf_send #(.CRC_SLOTS(CRC_SLOTS)) u_send (
    .clk             (link_clock),
    .rst             (link_reset),
    .read_slot       (link_phase[0]),
    .cfg_region_base (cfg_region_base),
    .cfg_region_rows (cfg_region_rows),
    .sched_push      (sched_fire & ~sched_drop),
    .sched_packet    (sched_packet),
    .sched_pair      (sched_pair),
    .sched_second    (sched_second),
    .sched_ready     (sched_ready),
    .read_issue      (read_issue),
    .read_row        (read_row),
    .capture         (capture),
    .capture_entry   (capture_entry),
    .head_entry      (head_entry),
    .stream_first    (stream_first),
    .stream_second   (stream_second),
    .window_lane     (window_lane),
    .window_slot     (window_slot),
    .window_half     (window_half),
    .window_shift    (window_shift),
    .window_rank     (window_rank),
    .window_rest     (window_rest),
    .copy_valid      (copy_valid),
    .copy_quarter    (copy_quarter),
    .copy_beyond     (copy_beyond),
    .stream_third    (stream_third),
    .third_lane      (third_lane),
    .third_slot      (third_slot),
    .third_half      (third_half),
    .third_shift     (third_shift),
    .third_rank      (third_rank),
    .third_rest      (third_rest),
    .copy_second_valid   (copy_second_valid),
    .copy_second_quarter (copy_second_quarter),
    .stream_count    (stream_count),
    .stream_ahead    (stream_ahead),
    .stream_take     (stream_take),
    .done_valid      (done_valid),
    .done_lane       (done_lane),
    .done_row        (done_row)
  );

  // BUFFER MACROS
  // Write slots are the link cycles of phases 0 and 2, read slots those of phases 1 and 3.
  // A row is written whole; each macro reads a quarter row of its own address.
  logic [7:0]             macro_enable;
  logic [7:0][7:0]        macro_address;
  logic [1:0][511:0]      bank_read;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      macro_enable[m] = link_phase[0] ? read_issue[m] : word_write;
      macro_address[m] = link_phase[0] ? read_row[m] : write_row;
    end
  end

  llx_sram_256x128 u_mem_b0_0 (
    .clk        (link_clock),
    .enable     (macro_enable[0]),
    .write      (~link_phase[0]),
    .address    (macro_address[0]),
    .write_data (write_half[0][127:0]),
    .read_data  (bank_read[0][127:0])
  );

  llx_sram_256x128 u_mem_b0_1 (
    .clk        (link_clock),
    .enable     (macro_enable[1]),
    .write      (~link_phase[0]),
    .address    (macro_address[1]),
    .write_data (write_half[0][255:128]),
    .read_data  (bank_read[0][255:128])
  );

  llx_sram_256x128 u_mem_b0_2 (
    .clk        (link_clock),
    .enable     (macro_enable[2]),
    .write      (~link_phase[0]),
    .address    (macro_address[2]),
    .write_data (write_half[0][383:256]),
    .read_data  (bank_read[0][383:256])
  );

  llx_sram_256x128 u_mem_b0_3 (
    .clk        (link_clock),
    .enable     (macro_enable[3]),
    .write      (~link_phase[0]),
    .address    (macro_address[3]),
    .write_data (write_half[0][511:384]),
    .read_data  (bank_read[0][511:384])
  );

  llx_sram_256x128 u_mem_b1_0 (
    .clk        (link_clock),
    .enable     (macro_enable[4]),
    .write      (~link_phase[0]),
    .address    (macro_address[4]),
    .write_data (write_half[1][127:0]),
    .read_data  (bank_read[1][127:0])
  );

  llx_sram_256x128 u_mem_b1_1 (
    .clk        (link_clock),
    .enable     (macro_enable[5]),
    .write      (~link_phase[0]),
    .address    (macro_address[5]),
    .write_data (write_half[1][255:128]),
    .read_data  (bank_read[1][255:128])
  );

  llx_sram_256x128 u_mem_b1_2 (
    .clk        (link_clock),
    .enable     (macro_enable[6]),
    .write      (~link_phase[0]),
    .address    (macro_address[6]),
    .write_data (write_half[1][383:256]),
    .read_data  (bank_read[1][383:256])
  );

  llx_sram_256x128 u_mem_b1_3 (
    .clk        (link_clock),
    .enable     (macro_enable[7]),
    .write      (~link_phase[0]),
    .address    (macro_address[7]),
    .write_data (write_half[1][511:384]),
    .read_data  (bank_read[1][511:384])
  );

  // STAGING AND SEND WINDOWS
  llx_txbuf_stage #(.CRC_SLOTS(CRC_SLOTS)) u_stage (
    .clk           (link_clock),
    .read_data     (bank_read),
    .capture       (capture),
    .capture_entry (capture_entry),
    .head_entry    (head_entry),
    .window_lane   (window_lane),
    .window_slot   (window_slot),
    .window_half   (window_half),
    .window_shift  (window_shift),
    .window_rank   (window_rank),
    .window_rest   (window_rest),
    .stream_second (stream_second),
    .copy_valid    (copy_valid),
    .copy_quarter  (copy_quarter),
    .copy_beyond   (copy_beyond),
    .stream_third  (stream_third),
    .third_lane    (third_lane),
    .third_slot    (third_slot),
    .third_half    (third_half),
    .third_shift   (third_shift),
    .third_rank    (third_rank),
    .third_rest    (third_rest),
    .copy_second_valid   (copy_second_valid),
    .copy_second_quarter (copy_second_quarter),
    .stream_data   (stream_data)
  );

  // LANE ROOM
  // A lane takes transfers while it has room for four more rows, which covers every transfer
  // that can still arrive after this flag drops: the one in each generator port stage and the
  // two sent while gen_ready follows the flag. Descriptors are reserved, four a transfer, only
  // for the transfers that the flag let through at the last three half edges and this one.
  logic [LANES-1:0][1:0] room_before;  // the flag at the two half edges before the last

  always_ff @(posedge half_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [9:0] used_rows;
      logic [2:0] windows;
      used_rows = written_rows[lane] - free_rows[lane];
      windows = 3'(lane_room[lane]) + 3'(room_before[lane][0]) + 3'(room_before[lane][1]) + 3'd1;
      if (half_reset || link_reset) begin
        lane_room[lane] <= 1'b0;
        room_before[lane] <= '0;
      end else begin
        room_before[lane] <= {room_before[lane][0], lane_room[lane]};
        lane_room[lane] <= used_rows + 10'(TX_INFLIGHT_ROWS) <= 10'(cfg_region_rows[lane])
                           && 10'(desc_used[lane]) + 10'(windows) * 10'(DESC_PER_TRANSFER) <= 10'(cfg_desc_size[lane])
                           && group_room;
      end
    end
  end

endmodule
