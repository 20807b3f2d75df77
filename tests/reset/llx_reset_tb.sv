// Four-state reset check: the handshake outputs are 0 in reset and no control output is unknown after it.
`timescale 1ns/1ps
module llx_reset_tb;

  logic           clk_link = 1'b0;
  logic           clk_reg = 1'b0;
  logic           rst_link_n;
  logic           rst_reg_n;
  logic           div_sync = 1'b0;
  logic [1:0]     div_phase;
  logic           pcs_tx_valid;
  logic [511:0]   pcs_tx_data;
  logic [63:0]    pcs_tx_ctrl;
  logic [7:0]     gen_ready;
  logic           ana_valid;
  logic           ana_word_valid;
  logic [2:0]     ana_lane;
  logic [1023:0]  ana_data;
  logic [3:0]     ana_desc_valid;
  logic [255:0]   ana_desc;
  logic           cap_valid;
  logic [255:0]   cap_data;
  logic           reg_ack;
  logic           reg_error;
  logic [31:0]    reg_rdata;
  logic [15:0]    scan_out;
  int             errors = 0;

  // CLOCKS
  always #0.37035 clk_link = ~clk_link;
  always #5.0 clk_reg = ~clk_reg;

  llx_port dut (
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .div_sync       (div_sync),
    .div_phase      (div_phase),
    .pcs_rx_valid   (1'b0),
    .pcs_rx_data    ('0),
    .pcs_rx_ctrl    ('0),
    .pcs_tx_req     (1'b0),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_tx_data    (pcs_tx_data),
    .pcs_tx_ctrl    (pcs_tx_ctrl),
    .gen_valid      (1'b0),
    .gen_word_valid (1'b0),
    .gen_lane       ('0),
    .gen_data       ('0),
    .gen_desc_valid ('0),
    .gen_desc       ('0),
    .gen_ready      (gen_ready),
    .ana_valid      (ana_valid),
    .ana_word_valid (ana_word_valid),
    .ana_lane       (ana_lane),
    .ana_data       (ana_data),
    .ana_desc_valid (ana_desc_valid),
    .ana_desc       (ana_desc),
    .ana_ready      (1'b1),
    .cap_req        (1'b0),
    .cap_addr       ('0),
    .cap_valid      (cap_valid),
    .cap_data       (cap_data),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  task automatic expect_low(string name, logic [7:0] value);
    if (value !== 8'h00) begin
      $display("RESET CHECK: %s is %0b while the resets are held, before any clock edge", name, value);
      errors++;
    end
  endtask

  task automatic expect_known(string name, logic [1023:0] value);
    if ($isunknown(value)) begin
      $display("RESET CHECK: %s is unknown after reset: %b", name, value[15:0]);
      errors++;
    end
  endtask

  // SEQUENCE
  // Integration pulses div_sync while the link reset is asserted; +no_sync leaves it out.
  initial begin
    // The resets fall from unknown just after time 0, so that their assertion is an event to every
    // process, as at power-up.
    #0.01;
    rst_link_n = 1'b0;
    rst_reg_n = 1'b0;

    // OUTPUTS IN RESET BEFORE THE FIRST EDGE
    #0.2;
    expect_low("pcs_tx_valid", 8'(pcs_tx_valid));
    expect_low("gen_ready", gen_ready);
    expect_low("ana_valid", 8'(ana_valid));
    expect_low("cap_valid", 8'(cap_valid));
    expect_low("reg_ack", 8'(reg_ack));

    repeat (8) @(posedge clk_link);
    if (!$test$plusargs("no_sync")) begin
      div_sync <= 1'b1;
      @(posedge clk_link);
      div_sync <= 1'b0;
    end
    repeat (40) @(posedge clk_link);
    rst_link_n <= 1'b0;
    @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    @(posedge clk_link);
    rst_link_n <= 1'b1;
    repeat (8) @(posedge clk_reg);

    for (int sample = 0; sample < 64; sample++) begin
      @(negedge clk_link);
      expect_known("div_phase", 1024'(div_phase));
      expect_known("pcs_tx_valid", 1024'(pcs_tx_valid));
      expect_known("gen_ready", 1024'(gen_ready));
      expect_known("ana_valid", 1024'(ana_valid));
      expect_known("ana_word_valid", 1024'(ana_word_valid));
      expect_known("ana_desc_valid", 1024'(ana_desc_valid));
      expect_known("cap_valid", 1024'(cap_valid));
      expect_known("reg_ack", 1024'(reg_ack));
      expect_known("reg_error", 1024'(reg_error));
      expect_known("scan_out", 1024'(scan_out));
    end

    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("FAIL reset check: %0d bad samples", errors);
      $error("RESET CHECK FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("RESET CHECK FAIL: watchdog");
    $finish;
  end

endmodule
