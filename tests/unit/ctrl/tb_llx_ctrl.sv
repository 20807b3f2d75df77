`timescale 1ps / 1ps
// Unit testbench of the register port, the registers, the script engines and capture.
module tb_llx_ctrl;

  import llx_pkg::*;

  localparam int LINK_HALF = 370;
  localparam int REG_HALF = 5003;
  localparam int TIMEOUT_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic clk_link = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic div_sync = 1'b0;

  always #(LINK_HALF) clk_link = ~clk_link;
  always #(REG_HALF) clk_reg = ~clk_reg;

  logic       link_clock;
  logic       half_clock;
  logic       quarter_clock;
  logic       reg_clock;
  logic       link_reset;
  logic       half_reset;
  logic       quarter_reset;
  logic       reg_reset;
  logic [1:0] link_phase;
  logic [1:0] div_phase;

  llx_clocks u_clocks (
    .clk_link      (clk_link),
    .clk_reg       (clk_reg),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .rst_link_n    (rst_link_n),
    .rst_reg_n     (rst_reg_n),
    .div_sync      (div_sync),
    .link_clock    (link_clock),
    .half_clock    (half_clock),
    .quarter_clock (quarter_clock),
    .reg_clock     (reg_clock),
    .link_reset    (link_reset),
    .half_reset    (half_reset),
    .quarter_reset (quarter_reset),
    .reg_reset     (reg_reset),
    .link_phase    (link_phase),
    .div_phase     (div_phase)
  );

  // DESIGN UNDER TEST
  logic                        reg_req = 1'b0;
  logic                        reg_write = 1'b0;
  logic [15:0]                 reg_addr = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ack;
  logic                        reg_error;
  logic [31:0]                 reg_rdata;

  logic                        cfg_rx_enable;
  logic                        cfg_tx_enable;
  logic [15:0]                 cfg_fc_refresh;
  logic [12:0]                 cfg_rx_max_bytes;
  logic [11:0]                 cfg_rx_flush;
  logic [LANES-1:0][7:0]       cfg_rx_region_base;
  logic [LANES-1:0][8:0]       cfg_rx_region_rows;
  logic [LANES-1:0][7:0]       cfg_tx_region_base;
  logic [LANES-1:0][8:0]       cfg_tx_region_rows;
  logic [LANES-1:0][7:0]       cfg_rx_desc_base;
  logic [LANES-1:0][8:0]       cfg_rx_desc_size;
  logic [LANES-1:0][7:0]       cfg_tx_desc_base;
  logic [LANES-1:0][8:0]       cfg_tx_desc_size;
  logic [LANES-1:0]            cfg_tx_region_written;
  logic [31:0]                 cfg_cap_control;
  logic                        cap_clear;
  logic [63:0]                 timestamp;
  logic [63:0]                 link_cycle;

  logic [LANES-1:0][11:0]      rx_credit;
  logic [LANES-1:0][11:0]      rx_abr;
  logic [LANES-1:0][11:0]      tx_credit;
  logic [LANES-1:0][11:0]      tx_fctbs;
  logic [11:0][3:0]            unit_stat = '0;
  logic [1:0][3:0]             cap_stat;
  logic [STATS-1:0][3:0]       stat_increment;

  assign stat_increment = {cap_stat, unit_stat};

  logic [1:0]                  script_prog_write;
  logic [7:0]                  script_prog_entry;
  logic [255:0]                script_prog_data;
  logic [1:0]                  script_start;
  logic [1:0]                  script_stop;
  logic [1:0]                  script_running;
  logic [1:0][7:0]             script_entry_index;
  logic [1:0][15:0]            script_inject_count;

  logic [1:0]                  inject_valid;
  logic [1:0][2:0]             inject_lane;
  logic [1:0][23:0]            inject_packet;
  logic [1:0][11:0]            inject_offset;
  logic [1:0][3:0]             inject_action;
  logic [1:0][31:0]            inject_mask;
  logic [1:0]                  inject_done = '0;
  logic [1:0]                  inject_hit = '0;
  logic [1:0]                  inject_pending;
  logic [1:0][LANES-1:0]       override_valid;
  logic [1:0][LANES-1:0][11:0] override_credit;

  logic                        rx_cap_valid = 1'b0;
  logic [511:0]                rx_cap_data = '0;
  logic [15:0]                 rx_cap_start = '0;
  logic                        tx_cap_valid = 1'b0;
  logic [511:0]                tx_cap_data = '0;
  logic [15:0]                 tx_cap_start = '0;
  logic                        cap_req = 1'b0;
  logic [8:0]                  cap_addr = '0;
  logic                        cap_valid;
  logic [255:0]                cap_data;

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
    .crc_slots           (4'd2),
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

  for (genvar e = 0; e < 2; e++) begin : g_engine
    llx_script u_script (
      .quarter_clock   (quarter_clock),
      .quarter_reset   (quarter_reset),
      .link_clock      (link_clock),
      .link_reset      (link_reset),
      .timestamp       (timestamp),
      .prog_write      (script_prog_write[e]),
      .prog_entry      (script_prog_entry),
      .prog_data       (script_prog_data),
      .start           (script_start[e]),
      .stop            (script_stop[e]),
      .running         (script_running[e]),
      .entry_index     (script_entry_index[e]),
      .inject_count    (script_inject_count[e]),
      .inject_valid    (inject_valid[e]),
      .inject_lane     (inject_lane[e]),
      .inject_packet   (inject_packet[e]),
      .inject_offset   (inject_offset[e]),
      .inject_action   (inject_action[e]),
      .inject_mask     (inject_mask[e]),
      .inject_done     (inject_done[e]),
      .inject_hit      (inject_hit[e]),
      .inject_pending  (inject_pending[e]),
      .override_valid  (override_valid[e]),
      .override_credit (override_credit[e])
    );
  end

  llx_capture u_capture (
    .link_clock    (link_clock),
    .link_reset    (link_reset),
    .quarter_clock (quarter_clock),
    .quarter_reset (quarter_reset),
    .timestamp     (timestamp),
    .cfg_control   (cfg_cap_control),
    .clear         (cap_clear),
    .rx_valid      (rx_cap_valid),
    .rx_data       (rx_cap_data),
    .rx_start      (rx_cap_start),
    .tx_valid      (tx_cap_valid),
    .tx_data       (tx_cap_data),
    .tx_start      (tx_cap_start),
    .cap_req       (cap_req),
    .cap_addr      (cap_addr),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .stat          (cap_stat)
  );

  // CHECKING
  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("MISMATCH at %0t: %s", $time, message);
      end
    end
  endtask

  // HOST
  // The host drives on the falling edge of clk_reg and samples there.
  task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error);
    int cycles;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (!reg_ack && cycles < TIMEOUT_CYCLES);
    check(reg_ack == 1'b1, $sformatf("no acknowledge for address %h", addr));
    rdata = reg_rdata;
    error = reg_error;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk_reg);
      cycles++;
    end
    check(reg_ack == 1'b0, "acknowledge stuck high");
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    host_access(1'b1, addr, data, rdata, error);
    check(error == expect_error, $sformatf("write %h: error %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    host_access(1'b0, addr, 32'd0, data, error);
    check(error == expect_error, $sformatf("read %h: error %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data);
    check(data == value, $sformatf("read %h: %h, expected %h", addr, data, value));
  endtask

  // TRANSMIT REGION FLAGS
  // Each rise of a lane's flag is counted, with the regions that the link side shows at it.
  int               tx_region_flags [LANES];
  logic [LANES-1:0] tx_region_flag_before = '0;
  logic [LANES-1:0][16:0] tx_region_at_flag;
  logic [LANES-1:0][16:0] tx_desc_at_flag;

  always @(posedge link_clock) begin
    for (int v = 0; v < LANES; v++) begin
      if (cfg_tx_region_written[v] === 1'b1 && tx_region_flag_before[v] !== 1'b1) begin
        tx_region_flags[v]++;
        tx_region_at_flag[v] = {cfg_tx_region_rows[v], cfg_tx_region_base[v]};
        tx_desc_at_flag[v] = {cfg_tx_desc_size[v], cfg_tx_desc_base[v]};
      end
    end
    tx_region_flag_before <= cfg_tx_region_written;
  end

  // LINK-CYCLE COUNT
  // The count since reset that TIMESTAMP_LOW, script entries and capture stamps refer to: 0 in the
  // cycle in which the link reset is released.
  always @(posedge link_clock) begin
    link_cycle <= link_reset ? 64'd0 : link_cycle + 64'd1;
  end

  // RESETS
  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  task automatic power_up();
    rst_link_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_link(8);
    @(negedge clk_link);
    div_sync = 1'b1;
    @(negedge clk_link);
    div_sync = 1'b0;
    wait_link(16);
    rst_link_n = 1'b1;
    rst_reg_n = 1'b1;
    wait (!quarter_reset && !reg_reset);
    repeat (12) @(posedge clk_reg);
  endtask

  task automatic pulse_link_reset(input int width_ps);
    rst_link_n = 1'b0;
    #(width_ps);
    rst_link_n = 1'b1;
  endtask

  // STATIC STATUS INPUTS
  initial begin
    for (int v = 0; v < LANES; v++) begin
      rx_credit[v] = 12'(v * 311 + 7);
      rx_abr[v] = 12'(v * 97 + 1000);
      tx_credit[v] = 12'(v * 211 + 3);
      tx_fctbs[v] = 12'(4095 - v * 13);
    end
  end

  `include "tb_ctrl_registers.svh"
  `include "tb_ctrl_handshake.svh"
  `include "tb_ctrl_script.svh"
  `include "tb_ctrl_capture.svh"

  // SEQUENCE
  initial begin
    string only;
    if (!$value$plusargs("test=%s", only)) begin
      only = "all";
    end
    power_up();
    if (only == "all" || only == "registers") begin
      test_registers();
    end
    if (only == "all" || only == "handshake") begin
      test_handshake();
    end
    if (only == "all" || only == "script") begin
      test_script();
    end
    if (only == "all" || only == "capture") begin
      test_capture();
    end
    if (only == "all" || only == "readout") begin
      test_readout();
    end
    if (failures != 0) begin
      $fatal(1, "FAIL: %0d of %0d checks failed", failures, checks);
    end
    $display("PASS: %0d checks (%s)", checks, only);
    $finish;
  end

endmodule
