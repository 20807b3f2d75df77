// Register port, control and status registers, statistics and the link-cycle timestamp.
module llx_regs
  import llx_pkg::*;
(
  input  logic                     reg_clock,
  input  logic                     reg_reset,
  input  logic                     quarter_clock,
  input  logic                     quarter_reset,
  input  logic                     link_clock,
  input  logic                     link_reset,

  // REGISTER PORT
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [15:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic                     reg_error,
  output logic [31:0]              reg_rdata,

  // CONFIGURATION
  input  logic [3:0]               crc_slots,
  output logic                     cfg_rx_enable,
  output logic                     cfg_tx_enable,
  output logic [15:0]              cfg_fc_refresh,
  output logic [12:0]              cfg_rx_max_bytes,
  output logic [11:0]              cfg_rx_flush,
  output logic [LANES-1:0][7:0]    cfg_rx_region_base,
  output logic [LANES-1:0][8:0]    cfg_rx_region_rows,
  output logic [LANES-1:0][7:0]    cfg_tx_region_base,
  output logic [LANES-1:0][8:0]    cfg_tx_region_rows,
  output logic [LANES-1:0][7:0]    cfg_rx_desc_base,
  output logic [LANES-1:0][8:0]    cfg_rx_desc_size,
  output logic [LANES-1:0][7:0]    cfg_tx_desc_base,
  output logic [LANES-1:0][8:0]    cfg_tx_desc_size,
  output logic [LANES-1:0]         cfg_tx_region_written,
  output logic [31:0]              cfg_cap_control,
  output logic                     cap_clear,

  // SCRIPT ENGINES
  output logic [1:0]               script_prog_write,
  output logic [7:0]               script_prog_entry,
  output logic [255:0]             script_prog_data,
  output logic [1:0]               script_start,
  output logic [1:0]               script_stop,
  input  logic [1:0]               script_running,
  input  logic [1:0][7:0]          script_entry_index,
  input  logic [1:0][15:0]         script_inject_count,

  // STATUS AND STATISTICS
  input  logic [LANES-1:0][11:0]   rx_credit,
  input  logic [LANES-1:0][11:0]   rx_abr,
  input  logic [LANES-1:0][11:0]   tx_credit,
  input  logic [LANES-1:0][11:0]   tx_fctbs,
  input  logic [STATS-1:0][3:0]    stat_increment,
  output logic [63:0]              timestamp
);

  // The MTBF estimate asks for no more than two stages.
  localparam int SYNC_STAGES = 2;

  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        quarter_down;
  logic        count_reading;
  logic [3:0]  count_select;
  logic [31:0] count_value;
  logic [LANES-1:0][7:0] tx_region_base;
  logic [LANES-1:0][8:0] tx_region_rows;
  logic [LANES-1:0][7:0] tx_desc_base;
  logic [LANES-1:0][8:0] tx_desc_size;
  logic [LANES-1:0]      tx_region_written;
  logic [31:0]           cap_control;

  // FRONT END
  llx_reg_port #(.SYNC_STAGES(SYNC_STAGES)) u_port (
    .reg_clock     (reg_clock),
    .reg_reset     (reg_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .answer        (answer),
    .answer_error  (answer_error),
    .answer_rdata  (answer_rdata),
    .quarter_down  (quarter_down)
  );

  // REGISTERS
  llx_reg_file #(.SYNC_STAGES(SYNC_STAGES)) u_file (
    .quarter_clock       (quarter_clock),
    .quarter_reset       (quarter_reset),
    .request             (request),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .answer              (answer),
    .answer_error        (answer_error),
    .answer_rdata        (answer_rdata),
    .quarter_down        (quarter_down),
    .crc_slots           (crc_slots),
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_tx_enable       (cfg_tx_enable),
    .cfg_fc_refresh      (cfg_fc_refresh),
    .cfg_rx_max_bytes    (cfg_rx_max_bytes),
    .cfg_rx_flush        (cfg_rx_flush),
    .cfg_rx_region_base  (cfg_rx_region_base),
    .cfg_rx_region_rows  (cfg_rx_region_rows),
    .cfg_tx_region_base  (tx_region_base),
    .cfg_tx_region_rows  (tx_region_rows),
    .cfg_rx_desc_base    (cfg_rx_desc_base),
    .cfg_rx_desc_size    (cfg_rx_desc_size),
    .cfg_tx_desc_base    (tx_desc_base),
    .cfg_tx_desc_size    (tx_desc_size),
    .tx_region_written   (tx_region_written),
    .cfg_cap_control     (cap_control),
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
    .count_reading       (count_reading),
    .count_select        (count_select),
    .count_value         (count_value),
    .timestamp           (timestamp)
  );

  // LINK COPIES
  // Registers that only link logic reads far from here are copied on every link cycle, so that
  // the paths of that logic start from link registers. A write takes effect one link cycle later.
  always_ff @(posedge link_clock) begin
    cfg_tx_region_base <= tx_region_base;
    cfg_tx_region_rows <= tx_region_rows;
    cfg_tx_desc_base <= tx_desc_base;
    cfg_tx_desc_size <= tx_desc_size;
    cfg_tx_region_written <= tx_region_written;
    cfg_cap_control <= cap_control;
  end

  // COUNTERS
  llx_stats u_stats (
    .link_clock     (link_clock),
    .link_reset     (link_reset),
    .stat_increment (stat_increment),
    .cap_clear      (cap_clear),
    .reading        (count_reading),
    .select         (count_select),
    .count_value    (count_value),
    .timestamp      (timestamp)
  );

endmodule
