// Receive packet buffer: staging, two banks of packet memory, descriptor files and the analyzer read side.
module llx_rxbuf
  import llx_pkg::*;
#(
  parameter int CRC_SLOTS = 2
) (
  input  logic                          link_clock,
  input  logic                          link_reset,
  input  logic                          half_clock,
  input  logic                          half_reset,
  input  logic [1:0]                    link_phase,
  input  logic [LANES-1:0][7:0]         cfg_region_base,
  input  logic [LANES-1:0][8:0]         cfg_region_rows,
  input  logic [LANES-1:0][7:0]         cfg_desc_base,
  input  logic [LANES-1:0][8:0]         cfg_desc_size,
  input  logic [11:0]                   cfg_flush,
  input  logic                          beat_valid,
  input  logic [511:0]                  beat_data,
  input  logic [CRC_SLOTS:0]            seg_valid,
  input  logic [CRC_SLOTS:0][2:0]       seg_lane,
  input  logic [CRC_SLOTS:0][3:0]       seg_first,
  input  logic [CRC_SLOTS:0][3:0]       seg_last,
  input  logic [CRC_SLOTS:0]            seg_sop,
  input  logic [CRC_SLOTS:0]            seg_eop,
  input  logic [CRC_SLOTS:0]            seg_empty,
  input  logic [CRC_SLOTS-1:0]          end_valid,
  input  logic [CRC_SLOTS-1:0][2:0]     end_lane,
  input  logic [CRC_SLOTS-1:0][3:0]     end_status,
  input  logic [CRC_SLOTS-1:0][15:0]    end_vcrc,
  input  logic [CRC_SLOTS-1:0][10:0]    end_granules,
  output logic [LANES-1:0][9:0]         free_blocks,
  output logic [LANES-1:0][8:0]         free_desc,
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic                          out_word_valid,
  output logic [2:0]                    out_lane,
  output logic [1023:0]                 out_data,
  output logic [3:0]                    out_desc_valid,
  output logic [255:0]                  out_desc,
  output logic [3:0][3:0]               stat
);

  localparam int SEGMENTS = CRC_SLOTS + 1;
  // A beat at two or three slots may bring four lanes, and each must find a free register on top
  // of the open and queued half-words, so those slot counts need the larger pool.
  localparam int POOL = 24;                                  // half-word registers, open and waiting
  localparam int PENDING = (CRC_SLOTS == 1) ? 8 : 16;      // packets awaiting their end record
  localparam int DESC_QUEUE = 16;                          // descriptors waiting per file

  // SLOTS
  // The memory operation at the end of a cycle of even phase is a read, so the data read is there at
  // the next clk_half edge, and at the end of any other cycle a write. An even cycle in which the read
  // side reads no row writes as well. Odd cycles alone write exactly the link rate, and the partial
  // half-words of flushed words need more, so a staging pool that runs low holds the read side off.
  // The stored rows then wait in the buffer, where they lower the lanes' credit. After a divider sync
  // stretches a clk_half cycle, two odd cycles follow each other, and even cycles never do.
  logic even_cycle;
  logic row_free;
  logic write_backlog;
  logic read_slot;

  assign even_cycle = ~link_phase[0];
  assign read_slot = even_cycle & ~row_free;

  // CONFIGURATION
  // The quarter-clock registers are copied on every link cycle, so that the paths of the buffer
  // start from registers beside it. A change takes effect one link cycle later. A lane's
  // descriptors must alternate between the two files to be written in order, so a region of odd
  // size uses one entry less.
  logic [LANES-1:0][7:0] region_base;
  logic [LANES-1:0][8:0] region_rows;
  logic [LANES-1:0][7:0] desc_base;
  logic [LANES-1:0][8:0] desc_entries;
  logic [11:0]           flush_cycles;
  logic [LANES-1:0]      restart;          // the lane's regions changed in the last cycle

  // A lane whose region or descriptor region changes starts again empty at its new first row and
  // entry. Its regions are written only while it holds no packet, so nothing is lost.
  always_ff @(posedge link_clock) begin
    region_base <= cfg_region_base;
    region_rows <= cfg_region_rows;
    desc_base <= cfg_desc_base;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] entries;
      entries = (cfg_desc_size[lane] > 9'd1) ? {cfg_desc_size[lane][8:1], 1'b0} : cfg_desc_size[lane];
      desc_entries[lane] <= entries;
      restart[lane] <= (cfg_region_base[lane] != region_base[lane]) | (cfg_region_rows[lane] != region_rows[lane])
                     | (cfg_desc_base[lane] != desc_base[lane]) | (entries != desc_entries[lane]);
    end
    flush_cycles <= cfg_flush;
  end

  // STAGING
  logic [1:0]                 bank_write;
  logic [1:0][7:0]            bank_address;
  logic [1:0][511:0]          bank_data;
  logic                       release_row;
  logic [2:0]                 release_row_lane;
  logic                       release_short;
  logic                       release_desc;
  logic [2:0]                 release_desc_lane;
  logic [2:0]                 release_desc_count;
  logic [LANES-1:0][8:0]      written_0;
  logic [LANES-1:0][8:0]      written_1;
  logic [LANES-1:0]           marker_valid;
  logic [LANES-1:0][8:0]      marker_row;
  logic [LANES-1:0][8:0]      marker_count;
  logic                       short_valid;
  logic [7:0]                 short_row;
  logic                       short_half;
  logic [SEGMENTS-1:0]        packet_valid;
  logic [SEGMENTS-1:0]        packet_dropped;
  logic [SEGMENTS-1:0]        packet_cut;
  logic [SEGMENTS-1:0]        packet_new_word;
  logic [SEGMENTS-1:0][10:0]  packet_granules;
  logic [SEGMENTS-1:0][7:0]   packet_entry;
  logic [1:0]                 file_write;

  // With more than one slot the descriptors wait in a queue per file, and the staging gives out
  // no more entries than a queue holds until they are written.
  llx_rxbuf_stage #(
    .SEGMENTS    (SEGMENTS),
    .POOL        (POOL),
    .WRITE_LIMIT ((CRC_SLOTS == 1) ? 0 : DESC_QUEUE)
  ) u_stage (
    .clk                (link_clock),
    .rst                (link_reset),
    .restart            (restart),
    .cfg_region_base    (region_base),
    .cfg_region_rows    (region_rows),
    .cfg_desc_base      (desc_base),
    .cfg_desc_size      (desc_entries),
    .cfg_flush          (flush_cycles),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .seg_valid          (seg_valid),
    .seg_lane           (seg_lane),
    .seg_first          (seg_first),
    .seg_last           (seg_last),
    .seg_sop            (seg_sop),
    .seg_eop            (seg_eop),
    .seg_empty          (seg_empty),
    .write_slot         (~read_slot),
    .write_next         (even_cycle),
    .read_busy          (~row_free),
    .write_backlog      (write_backlog),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_data          (bank_data),
    .release_row        (release_row),
    .release_row_lane   (release_row_lane),
    .release_short      (release_short),
    .release_desc       (release_desc),
    .release_desc_lane  (release_desc_lane),
    .release_desc_count (release_desc_count),
    .desc_written       (file_write),
    .written_0          (written_0),
    .written_1          (written_1),
    .marker_valid       (marker_valid),
    .marker_row         (marker_row),
    .marker_count       (marker_count),
    .short_valid        (short_valid),
    .short_row          (short_row),
    .short_half         (short_half),
    .packet_valid       (packet_valid),
    .packet_dropped     (packet_dropped),
    .packet_cut         (packet_cut),
    .packet_new_word    (packet_new_word),
    .packet_granules    (packet_granules),
    .packet_entry       (packet_entry),
    .free_blocks        (free_blocks),
    .free_desc          (free_desc)
  );

  // DESCRIPTORS
  logic [CRC_SLOTS-1:0]        desc_valid;
  logic [CRC_SLOTS-1:0][7:0]   desc_entry;
  logic [CRC_SLOTS-1:0][63:0]  desc_data;
  logic [CRC_SLOTS-1:0][2:0]   desc_lane;
  logic [1:0][6:0]             file_write_address;
  logic [1:0][63:0]            file_write_data;
  logic [1:0][2:0]             file_write_lane;

  llx_rxbuf_end #(
    .CRC_SLOTS (CRC_SLOTS),
    .DEPTH     (PENDING)
  ) u_end (
    .clk             (link_clock),
    .rst             (link_reset),
    .packet_valid    (packet_valid),
    .packet_dropped  (packet_dropped),
    .packet_cut      (packet_cut),
    .packet_new_word (packet_new_word),
    .packet_granules (packet_granules),
    .packet_entry    (packet_entry),
    .end_valid       (end_valid),
    .end_lane        (end_lane),
    .end_status      (end_status),
    .end_vcrc        (end_vcrc),
    .desc_valid      (desc_valid),
    .desc_entry      (desc_entry),
    .desc_data       (desc_data),
    .desc_lane       (desc_lane),
    .stat            (stat)
  );

  // One descriptor a cycle goes straight to its file; more wait in a queue per file.
  if (CRC_SLOTS == 1) begin : g_direct
    for (genvar f = 0; f < 2; f++) begin : g_file
      assign file_write[f] = desc_valid[0] & (desc_entry[0][0] == f[0]);
      assign file_write_address[f] = desc_entry[0][7:1];
      assign file_write_data[f] = desc_data[0];
      assign file_write_lane[f] = desc_lane[0];
    end
  end else begin : g_queued
    llx_desc_queue #(
      .PUSHES    (CRC_SLOTS),
      .DEPTH     (DESC_QUEUE),
      .TAG_WIDTH (3)
    ) u_desc_queue (
      .clk          (link_clock),
      .rst          (link_reset),
      .push_valid   (desc_valid),
      .push_entry   (desc_entry),
      .push_data    (desc_data),
      .push_tag     (desc_lane),
      .file_write   (file_write),
      .file_address (file_write_address),
      .file_data    (file_write_data),
      .file_tag     (file_write_lane)
    );
  end

  // READ SIDE
  logic                row_read;
  logic [1:0][7:0]     row_address;
  logic [1:0][511:0]   bank_read_data;
  logic [1:0]          file_read;
  logic [1:0][6:0]     file_read_address;
  logic [1:0][63:0]    file_read_data;

  llx_rxbuf_read #(
    .PAIRS  ((CRC_SLOTS == 1) ? 1 : 2),
    .PUSHES (CRC_SLOTS)
  ) u_read (
    .link_clock         (link_clock),
    .link_reset         (link_reset),
    .half_clock         (half_clock),
    .half_reset         (half_reset),
    .even_cycle         (even_cycle),
    .hold               (write_backlog),
    .row_free           (row_free),
    .restart            (restart),
    .cfg_region_base    (region_base),
    .cfg_region_rows    (region_rows),
    .cfg_desc_base      (desc_base),
    .cfg_desc_size      (desc_entries),
    .written_0          (written_0),
    .written_1          (written_1),
    .marker_valid       (marker_valid),
    .marker_row         (marker_row),
    .marker_count       (marker_count),
    .short_valid        (short_valid),
    .short_row          (short_row),
    .short_half         (short_half),
    .done_valid         (file_write),
    .done_lane          (file_write_lane),
    .row_read           (row_read),
    .row_address        (row_address),
    .bank_read_data     (bank_read_data),
    .file_read          (file_read),
    .file_address       (file_read_address),
    .file_read_data     (file_read_data),
    .release_row        (release_row),
    .release_row_lane   (release_row_lane),
    .release_short      (release_short),
    .release_desc       (release_desc),
    .release_desc_lane  (release_desc_lane),
    .release_desc_count (release_desc_count),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_word_valid     (out_word_valid),
    .out_lane           (out_lane),
    .out_data           (out_data),
    .out_desc_valid     (out_desc_valid),
    .out_desc           (out_desc)
  );

  // PACKET MEMORY
  // Bank 0 holds bytes 0 to 63 of each 128-byte row, bank 1 bytes 64 to 127, each four macros
  // side by side with one address per bank.
  logic [1:0]        mem_enable;
  logic [1:0][7:0]   mem_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mem_enable[b] = read_slot ? row_read : bank_write[b];
      mem_address[b] = read_slot ? row_address[b] : bank_address[b];
    end
  end

  llx_sram_256x128 u_mem_b0_0 (
    .clk        (link_clock),
    .enable     (mem_enable[0]),
    .write      (~read_slot),
    .address    (mem_address[0]),
    .write_data (bank_data[0][127:0]),
    .read_data  (bank_read_data[0][127:0])
  );

  llx_sram_256x128 u_mem_b0_1 (
    .clk        (link_clock),
    .enable     (mem_enable[0]),
    .write      (~read_slot),
    .address    (mem_address[0]),
    .write_data (bank_data[0][255:128]),
    .read_data  (bank_read_data[0][255:128])
  );

  llx_sram_256x128 u_mem_b0_2 (
    .clk        (link_clock),
    .enable     (mem_enable[0]),
    .write      (~read_slot),
    .address    (mem_address[0]),
    .write_data (bank_data[0][383:256]),
    .read_data  (bank_read_data[0][383:256])
  );

  llx_sram_256x128 u_mem_b0_3 (
    .clk        (link_clock),
    .enable     (mem_enable[0]),
    .write      (~read_slot),
    .address    (mem_address[0]),
    .write_data (bank_data[0][511:384]),
    .read_data  (bank_read_data[0][511:384])
  );

  llx_sram_256x128 u_mem_b1_0 (
    .clk        (link_clock),
    .enable     (mem_enable[1]),
    .write      (~read_slot),
    .address    (mem_address[1]),
    .write_data (bank_data[1][127:0]),
    .read_data  (bank_read_data[1][127:0])
  );

  llx_sram_256x128 u_mem_b1_1 (
    .clk        (link_clock),
    .enable     (mem_enable[1]),
    .write      (~read_slot),
    .address    (mem_address[1]),
    .write_data (bank_data[1][255:128]),
    .read_data  (bank_read_data[1][255:128])
  );

  llx_sram_256x128 u_mem_b1_2 (
    .clk        (link_clock),
    .enable     (mem_enable[1]),
    .write      (~read_slot),
    .address    (mem_address[1]),
    .write_data (bank_data[1][383:256]),
    .read_data  (bank_read_data[1][383:256])
  );

  llx_sram_256x128 u_mem_b1_3 (
    .clk        (link_clock),
    .enable     (mem_enable[1]),
    .write      (~read_slot),
    .address    (mem_address[1]),
    .write_data (bank_data[1][511:384]),
    .read_data  (bank_read_data[1][511:384])
  );

  // DESCRIPTOR FILES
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

endmodule
