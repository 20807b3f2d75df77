// InfiniBand 4x link-layer exerciser port.
module llx_port
  import llx_pkg::*;
#(
  parameter int CRC_SLOTS = 1
) (
  // LINK CLOCK, RESET AND DIVIDER SYNC
  input  logic           clk_link,
  input  logic           rst_link_n,
  input  logic           div_sync,
  output logic [1:0]     div_phase,

  // PCS RECEIVE
  input  logic           pcs_rx_valid,
  input  logic [511:0]   pcs_rx_data,
  input  logic [63:0]    pcs_rx_ctrl,

  // PCS TRANSMIT
  input  logic           pcs_tx_req,
  output logic           pcs_tx_valid,
  output logic [511:0]   pcs_tx_data,
  output logic [63:0]    pcs_tx_ctrl,

  // GENERATOR
  input  logic           gen_valid,
  input  logic           gen_word_valid,
  input  logic [2:0]     gen_lane,
  input  logic [1023:0]  gen_data,
  input  logic [3:0]     gen_desc_valid,
  input  logic [63:0]    gen_desc,
  output logic [7:0]     gen_ready,

  // ANALYZER
  output logic           ana_valid,
  output logic           ana_word_valid,
  output logic [2:0]     ana_lane,
  output logic [1023:0]  ana_data,
  output logic [3:0]     ana_desc_valid,
  output logic [255:0]   ana_desc,
  input  logic           ana_ready,

  // CAPTURE READOUT
  input  logic           cap_req,
  input  logic [8:0]     cap_addr,
  output logic           cap_valid,
  output logic [255:0]   cap_data,

  // REGISTER PORT
  input  logic           clk_reg,
  input  logic           rst_reg_n,
  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic           reg_error,
  output logic [31:0]    reg_rdata,

  // SCAN
  input  logic           scan_clk,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  localparam int SEGMENTS = CRC_SLOTS + 1;

  // CLOCKS AND RESETS
  logic link_clock;
  logic half_clock;
  logic quarter_clock;
  logic reg_clock;
  logic link_reset;
  logic link_port_reset;
  logic half_reset;
  logic quarter_reset;
  logic reg_reset;
  logic [1:0] link_phase;

  llx_clocks u_clocks (
    .clk_link        (clk_link),
    .clk_reg         (clk_reg),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rst_link_n      (rst_link_n),
    .rst_reg_n       (rst_reg_n),
    .div_sync        (div_sync),
    .link_clock      (link_clock),
    .half_clock      (half_clock),
    .quarter_clock   (quarter_clock),
    .reg_clock       (reg_clock),
    .link_reset      (link_reset),
    .link_port_reset (link_port_reset),
    .half_reset      (half_reset),
    .quarter_reset   (quarter_reset),
    .reg_reset       (reg_reset),
    .link_phase      (link_phase),
    .div_phase       (div_phase)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // CONFIGURATION AND STATUS
  logic                     cfg_rx_enable;
  logic                     cfg_tx_enable;
  logic [15:0]              cfg_fc_refresh;
  logic [12:0]              cfg_rx_max_bytes;
  logic [11:0]              cfg_rx_flush;
  logic [LANES-1:0][7:0]    cfg_rx_region_base;
  logic [LANES-1:0][8:0]    cfg_rx_region_rows;
  logic [LANES-1:0][7:0]    cfg_tx_region_base;
  logic [LANES-1:0][8:0]    cfg_tx_region_rows;
  logic [LANES-1:0][7:0]    cfg_rx_desc_base;
  logic [LANES-1:0][8:0]    cfg_rx_desc_size;
  logic [LANES-1:0][7:0]    cfg_tx_desc_base;
  logic [LANES-1:0][8:0]    cfg_tx_desc_size;
  logic [LANES-1:0]         cfg_tx_region_written;
  logic [31:0]              cfg_cap_control;
  logic                     cap_clear;
  logic [63:0]              timestamp;

  logic [LANES-1:0][11:0]   rx_credit;
  logic [LANES-1:0][11:0]   rx_abr;
  logic [LANES-1:0][11:0]   tx_credit;
  logic [LANES-1:0][11:0]   tx_fctbs;

  logic [3:0][3:0]          rx_stat;
  logic [3:0][3:0]          rxbuf_stat;
  logic [3:0][3:0]          tx_stat;
  logic [1:0][3:0]          cap_stat;
  logic [STATS-1:0][3:0]    stat_increment;

  assign stat_increment = {cap_stat, tx_stat, rx_stat, rxbuf_stat};

  // SCRIPT PROGRAMMING
  logic [1:0]               script_prog_write;
  logic [7:0]               script_prog_entry;
  logic [255:0]             script_prog_data;
  logic [1:0]               script_start;
  logic [1:0]               script_stop;
  logic [1:0]               script_running;
  logic [1:0][7:0]          script_entry_index;
  logic [1:0][15:0]         script_inject_count;

  llx_regs u_regs (
    .reg_clock           (reg_clock),
    .reg_reset           (reg_reset),
    .quarter_clock       (quarter_clock),
    .quarter_reset       (quarter_reset),
    .link_clock          (link_clock),
    .link_reset          (link_reset),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_error           (reg_error),
    .reg_rdata           (reg_rdata),
    .crc_slots           (4'(CRC_SLOTS)),
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_tx_enable       (cfg_tx_enable),
    .cfg_fc_refresh      (cfg_fc_refresh),
    .cfg_rx_max_bytes    (cfg_rx_max_bytes),
    .cfg_rx_flush        (cfg_rx_flush),
    .cfg_rx_region_base  (cfg_rx_region_base),
    .cfg_rx_region_rows  (cfg_rx_region_rows),
    .cfg_tx_region_base  (cfg_tx_region_base),
    .cfg_tx_region_rows  (cfg_tx_region_rows),
    .cfg_rx_desc_base    (cfg_rx_desc_base),
    .cfg_rx_desc_size    (cfg_rx_desc_size),
    .cfg_tx_desc_base    (cfg_tx_desc_base),
    .cfg_tx_desc_size    (cfg_tx_desc_size),
    .cfg_tx_region_written (cfg_tx_region_written),
    .cfg_cap_control     (cfg_cap_control),
    .cap_clear           (cap_clear),
    .script_prog_write   (script_prog_write),
    .script_prog_entry   (script_prog_entry),
    .script_prog_data    (script_prog_data),
    .script_start        (script_start),
    .script_stop         (script_stop),
    .script_running      (script_running),
    .script_entry_index  (script_entry_index),
    .script_inject_count (script_inject_count),
    .rx_credit           (rx_credit),
    .rx_abr              (rx_abr),
    .tx_credit           (tx_credit),
    .tx_fctbs            (tx_fctbs),
    .stat_increment      (stat_increment),
    .timestamp           (timestamp)
  );

  // RECEIVE PATH
  logic                          rx_beat_valid;
  logic [511:0]                  rx_beat_data;
  logic [SEGMENTS-1:0]           rx_seg_valid;
  logic [SEGMENTS-1:0][2:0]      rx_seg_lane;
  logic [SEGMENTS-1:0][3:0]      rx_seg_first;
  logic [SEGMENTS-1:0][3:0]      rx_seg_last;
  logic [SEGMENTS-1:0]           rx_seg_sop;
  logic [SEGMENTS-1:0]           rx_seg_eop;
  logic [SEGMENTS-1:0]           rx_seg_empty;
  logic [CRC_SLOTS-1:0]          rx_end_valid;
  logic [CRC_SLOTS-1:0][2:0]     rx_end_lane;
  logic [CRC_SLOTS-1:0][3:0]     rx_end_status;
  logic [CRC_SLOTS-1:0][15:0]    rx_end_vcrc;
  logic [CRC_SLOTS-1:0][10:0]    rx_end_granules;
  logic [LANES-1:0][9:0]         rx_free_blocks;
  logic [LANES-1:0][8:0]         rx_free_desc;
  logic [LANES-1:0]              override_valid;
  logic [LANES-1:0][11:0]        override_credit;
  logic [LANES-1:0][11:0]        our_fccl;
  logic [LANES-1:0][11:0]        dev_fccl;
  logic [LANES-1:0]              dev_fccl_valid;
  logic                          rx_cap_valid;
  logic [511:0]                  rx_cap_data;
  logic [15:0]                   rx_cap_start;

  llx_rx_path #(.CRC_SLOTS(CRC_SLOTS)) u_rx (
    .clk             (link_clock),
    .rst             (link_reset),
    .pcs_rx_valid    (pcs_rx_valid),
    .pcs_rx_data     (pcs_rx_data),
    .pcs_rx_ctrl     (pcs_rx_ctrl),
    .cfg_rx_enable   (cfg_rx_enable),
    .cfg_rx_max_bytes(cfg_rx_max_bytes),
    .beat_valid      (rx_beat_valid),
    .beat_data       (rx_beat_data),
    .seg_valid       (rx_seg_valid),
    .seg_lane        (rx_seg_lane),
    .seg_first       (rx_seg_first),
    .seg_last        (rx_seg_last),
    .seg_sop         (rx_seg_sop),
    .seg_eop         (rx_seg_eop),
    .seg_empty       (rx_seg_empty),
    .end_valid       (rx_end_valid),
    .end_lane        (rx_end_lane),
    .end_status      (rx_end_status),
    .end_vcrc        (rx_end_vcrc),
    .end_granules    (rx_end_granules),
    .free_blocks     (rx_free_blocks),
    .free_desc       (rx_free_desc),
    .override_valid  (override_valid),
    .override_credit (override_credit),
    .our_fccl        (our_fccl),
    .rx_credit       (rx_credit),
    .rx_abr          (rx_abr),
    .dev_fccl        (dev_fccl),
    .dev_fccl_valid  (dev_fccl_valid),
    .cap_valid       (rx_cap_valid),
    .cap_data        (rx_cap_data),
    .cap_start       (rx_cap_start),
    .stat            (rx_stat)
  );

  // RECEIVE BUFFER AND ANALYZER PORT
  logic                     ana_stream_valid;
  logic                     ana_stream_ready;
  logic                     ana_stream_word_valid;
  logic [2:0]               ana_stream_lane;
  logic [1023:0]            ana_stream_data;
  logic [3:0]               ana_stream_desc_valid;
  logic [255:0]             ana_stream_desc;

  llx_rxbuf #(.CRC_SLOTS(CRC_SLOTS)) u_rxbuf (
    .link_clock        (link_clock),
    .link_reset        (link_reset),
    .half_clock        (half_clock),
    .half_reset        (half_reset),
    .link_phase        (link_phase),
    .cfg_region_base   (cfg_rx_region_base),
    .cfg_region_rows   (cfg_rx_region_rows),
    .cfg_desc_base     (cfg_rx_desc_base),
    .cfg_desc_size     (cfg_rx_desc_size),
    .cfg_flush         (cfg_rx_flush),
    .beat_valid        (rx_beat_valid),
    .beat_data         (rx_beat_data),
    .seg_valid         (rx_seg_valid),
    .seg_lane          (rx_seg_lane),
    .seg_first         (rx_seg_first),
    .seg_last          (rx_seg_last),
    .seg_sop           (rx_seg_sop),
    .seg_eop           (rx_seg_eop),
    .seg_empty         (rx_seg_empty),
    .end_valid         (rx_end_valid),
    .end_lane          (rx_end_lane),
    .end_status        (rx_end_status),
    .end_vcrc          (rx_end_vcrc),
    .end_granules      (rx_end_granules),
    .free_blocks       (rx_free_blocks),
    .free_desc         (rx_free_desc),
    .out_valid         (ana_stream_valid),
    .out_ready         (ana_stream_ready),
    .out_word_valid    (ana_stream_word_valid),
    .out_lane          (ana_stream_lane),
    .out_data          (ana_stream_data),
    .out_desc_valid    (ana_stream_desc_valid),
    .out_desc          (ana_stream_desc),
    .stat              (rxbuf_stat)
  );

  llx_ana_if u_ana (
    .clk             (half_clock),
    .rst             (half_reset),
    .in_valid        (ana_stream_valid),
    .in_ready        (ana_stream_ready),
    .in_word_valid   (ana_stream_word_valid),
    .in_lane         (ana_stream_lane),
    .in_data         (ana_stream_data),
    .in_desc_valid   (ana_stream_desc_valid),
    .in_desc         (ana_stream_desc),
    .ana_valid       (ana_valid),
    .ana_word_valid  (ana_word_valid),
    .ana_lane        (ana_lane),
    .ana_data        (ana_data),
    .ana_desc_valid  (ana_desc_valid),
    .ana_desc        (ana_desc),
    .ana_ready       (ana_ready)
  );

  // GENERATOR PORT AND TRANSMIT BUFFER
  logic                     gen_stream_valid;
  logic                     gen_stream_word_valid;
  logic [2:0]               gen_stream_lane;
  logic [1023:0]            gen_stream_data;
  logic [3:0]               gen_stream_desc_valid;
  logic [63:0]              gen_stream_desc;
  logic [LANES-1:0]         gen_lane_room;

  llx_gen_if u_gen (
    .clk               (half_clock),
    .rst               (half_reset),
    .gen_valid         (gen_valid),
    .gen_word_valid    (gen_word_valid),
    .gen_lane          (gen_lane),
    .gen_data          (gen_data),
    .gen_desc_valid    (gen_desc_valid),
    .gen_desc          (gen_desc),
    .gen_ready         (gen_ready),
    .out_valid         (gen_stream_valid),
    .out_word_valid    (gen_stream_word_valid),
    .out_lane          (gen_stream_lane),
    .out_data          (gen_stream_data),
    .out_desc_valid    (gen_stream_desc_valid),
    .out_desc          (gen_stream_desc),
    .lane_room         (gen_lane_room)
  );

  logic [LANES-1:0]         tx_pkt_ready;
  logic [LANES-1:0][10:0]   tx_pkt_granules;
  logic [LANES-1:0][(CRC_SLOTS > 1 ? 3 : 1)-1:0]       tx_pkt_next_ready;
  logic [LANES-1:0][(CRC_SLOTS > 1 ? 3 : 1)-1:0][10:0] tx_pkt_next_granules;
  logic                     tx_sched_valid;
  logic                     tx_sched_ready;
  logic [2:0]               tx_sched_lane;
  logic                     tx_sched_drop;
  logic                     tx_sched_pair;
  logic [511:0]             tx_stream_data;
  logic [5:0]               tx_stream_count;
  logic [6:0]               tx_stream_ahead;
  logic [3:0]               tx_stream_first;
  logic [4:0]               tx_stream_second;
  logic [4:0]               tx_stream_third;
  logic [4:0]               tx_stream_take;

  llx_txbuf #(.CRC_SLOTS(CRC_SLOTS)) u_txbuf (
    .link_clock        (link_clock),
    .link_reset        (link_reset),
    .half_clock        (half_clock),
    .half_reset        (half_reset),
    .link_phase        (link_phase),
    .cfg_region_base   (cfg_tx_region_base),
    .cfg_region_rows   (cfg_tx_region_rows),
    .cfg_desc_base     (cfg_tx_desc_base),
    .cfg_desc_size     (cfg_tx_desc_size),
    .cfg_region_written (cfg_tx_region_written),
    .in_valid          (gen_stream_valid),
    .in_word_valid     (gen_stream_word_valid),
    .in_lane           (gen_stream_lane),
    .in_data           (gen_stream_data),
    .in_desc_valid     (gen_stream_desc_valid),
    .in_desc           (gen_stream_desc),
    .lane_room         (gen_lane_room),
    .pkt_ready         (tx_pkt_ready),
    .pkt_granules      (tx_pkt_granules),
    .pkt_next_ready    (tx_pkt_next_ready),
    .pkt_next_granules (tx_pkt_next_granules),
    .sched_valid       (tx_sched_valid),
    .sched_ready       (tx_sched_ready),
    .sched_lane        (tx_sched_lane),
    .sched_drop        (tx_sched_drop),
    .sched_pair        (tx_sched_pair),
    .stream_data       (tx_stream_data),
    .stream_count      (tx_stream_count),
    .stream_ahead      (tx_stream_ahead),
    .stream_first      (tx_stream_first),
    .stream_second     (tx_stream_second),
    .stream_third      (tx_stream_third),
    .stream_take       (tx_stream_take)
  );

  // SCRIPT ENGINES
  logic [1:0]               inject_valid;
  logic [1:0][2:0]          inject_lane;
  logic [1:0][23:0]         inject_packet;
  logic [1:0][11:0]         inject_offset;
  logic [1:0][3:0]          inject_action;
  logic [1:0][31:0]         inject_mask;
  logic [1:0]               inject_done;
  logic [1:0]               inject_hit;
  logic [1:0]               inject_pending;
  logic [1:0][LANES-1:0]    engine_override_valid;
  logic [1:0][LANES-1:0][11:0] engine_override_credit;

  llx_script u_script0 (
    .quarter_clock   (quarter_clock),
    .quarter_reset   (quarter_reset),
    .link_clock      (link_clock),
    .link_reset      (link_reset),
    .timestamp       (timestamp),
    .prog_write      (script_prog_write[0]),
    .prog_entry      (script_prog_entry),
    .prog_data       (script_prog_data),
    .start           (script_start[0]),
    .stop            (script_stop[0]),
    .running         (script_running[0]),
    .entry_index     (script_entry_index[0]),
    .inject_count    (script_inject_count[0]),
    .inject_valid    (inject_valid[0]),
    .inject_lane     (inject_lane[0]),
    .inject_packet   (inject_packet[0]),
    .inject_offset   (inject_offset[0]),
    .inject_action   (inject_action[0]),
    .inject_mask     (inject_mask[0]),
    .inject_done     (inject_done[0]),
    .inject_hit      (inject_hit[0]),
    .inject_pending  (inject_pending[0]),
    .override_valid  (engine_override_valid[0]),
    .override_credit (engine_override_credit[0])
  );

  llx_script u_script1 (
    .quarter_clock   (quarter_clock),
    .quarter_reset   (quarter_reset),
    .link_clock      (link_clock),
    .link_reset      (link_reset),
    .timestamp       (timestamp),
    .prog_write      (script_prog_write[1]),
    .prog_entry      (script_prog_entry),
    .prog_data       (script_prog_data),
    .start           (script_start[1]),
    .stop            (script_stop[1]),
    .running         (script_running[1]),
    .entry_index     (script_entry_index[1]),
    .inject_count    (script_inject_count[1]),
    .inject_valid    (inject_valid[1]),
    .inject_lane     (inject_lane[1]),
    .inject_packet   (inject_packet[1]),
    .inject_offset   (inject_offset[1]),
    .inject_action   (inject_action[1]),
    .inject_mask     (inject_mask[1]),
    .inject_done     (inject_done[1]),
    .inject_hit      (inject_hit[1]),
    .inject_pending  (inject_pending[1]),
    .override_valid  (engine_override_valid[1]),
    .override_credit (engine_override_credit[1])
  );

  // Engine 1 wins where both override one lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_override
    assign override_valid[lane] = engine_override_valid[0][lane] | engine_override_valid[1][lane];
    assign override_credit[lane] = engine_override_valid[1][lane] ? engine_override_credit[1][lane] : engine_override_credit[0][lane];
  end

  // TRANSMIT PATH
  logic                     tx_cap_valid;
  logic [511:0]             tx_cap_data;
  logic [15:0]              tx_cap_start;

  llx_tx_path #(.CRC_SLOTS(CRC_SLOTS)) u_tx (
    .clk              (link_clock),
    .rst              (link_reset),
    .port_reset       (link_port_reset),
    .pcs_tx_req       (pcs_tx_req),
    .pcs_tx_valid     (pcs_tx_valid),
    .pcs_tx_data      (pcs_tx_data),
    .pcs_tx_ctrl      (pcs_tx_ctrl),
    .cfg_tx_enable    (cfg_tx_enable),
    .cfg_fc_refresh   (cfg_fc_refresh),
    .pkt_ready        (tx_pkt_ready),
    .pkt_granules     (tx_pkt_granules),
    .pkt_next_ready   (tx_pkt_next_ready),
    .pkt_next_granules (tx_pkt_next_granules),
    .sched_valid      (tx_sched_valid),
    .sched_ready      (tx_sched_ready),
    .sched_lane       (tx_sched_lane),
    .sched_drop       (tx_sched_drop),
    .sched_pair       (tx_sched_pair),
    .stream_data      (tx_stream_data),
    .stream_count     (tx_stream_count),
    .stream_ahead     (tx_stream_ahead),
    .stream_first     (tx_stream_first),
    .stream_second    (tx_stream_second),
    .stream_third     (tx_stream_third),
    .stream_take      (tx_stream_take),
    .dev_fccl         (dev_fccl),
    .dev_fccl_valid   (dev_fccl_valid),
    .our_fccl         (our_fccl),
    .tx_credit        (tx_credit),
    .tx_fctbs         (tx_fctbs),
    .inject_valid     (inject_valid),
    .inject_lane      (inject_lane),
    .inject_packet    (inject_packet),
    .inject_offset    (inject_offset),
    .inject_action    (inject_action),
    .inject_mask      (inject_mask),
    .inject_done      (inject_done),
    .inject_hit       (inject_hit),
    .inject_pending   (inject_pending),
    .cap_valid        (tx_cap_valid),
    .cap_data         (tx_cap_data),
    .cap_start        (tx_cap_start),
    .stat             (tx_stat)
  );

  // TRIGGER AND CAPTURE
  llx_capture u_capture (
    .link_clock      (link_clock),
    .link_reset      (link_reset),
    .quarter_clock   (quarter_clock),
    .quarter_reset   (quarter_reset),
    .timestamp       (timestamp),
    .cfg_control     (cfg_cap_control),
    .clear           (cap_clear),
    .rx_valid        (rx_cap_valid),
    .rx_data         (rx_cap_data),
    .rx_start        (rx_cap_start),
    .tx_valid        (tx_cap_valid),
    .tx_data         (tx_cap_data),
    .tx_start        (tx_cap_start),
    .cap_req         (cap_req),
    .cap_addr        (cap_addr),
    .cap_valid       (cap_valid),
    .cap_data        (cap_data),
    .stat            (cap_stat)
  );

endmodule
