// Four-state check that the handshake outputs are 0 from each reset's assertion on.
`timescale 1ns/1ps
module llx_reset_ports_tb;

  logic           clk_link = 1'b0;
  logic           clk_reg = 1'b0;
  logic           rst_link_n = 1'b0;
  logic           rst_reg_n = 1'b0;
  logic           div_sync = 1'b0;
  logic [1:0]     div_phase;
  logic           pcs_tx_req = 1'b0;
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
  logic           cap_req = 1'b0;
  logic           cap_valid;
  logic [255:0]   cap_data;
  logic           reg_req = 1'b0;
  logic           reg_ack;
  logic           reg_error;
  logic [31:0]    reg_rdata;
  logic [15:0]    scan_out;

  logic           link_watch = 1'b0;  // link outputs must be 0
  logic           reg_watch = 1'b0;   // reg_ack must be 0
  string          window = "power-up";
  int             errors = 0;
  int             misses[string];     // samples by window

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
    .pcs_tx_req     (pcs_tx_req),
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
    .cap_req        (cap_req),
    .cap_addr       ('0),
    .cap_valid      (cap_valid),
    .cap_data       (cap_data),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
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

  // MONITOR
  task automatic expect_low(string name, logic [7:0] value);
    if (value !== 8'h00) begin
      if (errors < 12) begin
        $display("RESET PORTS: %s is %b at %0.3f ns, %s", name, value, $realtime, window);
      end
      errors++;
      misses[window]++;
    end
  endtask

  // Sampled every 50 ps, so that no gap between two clock edges goes unseen.
  always #0.05 begin
    if (link_watch) begin
      expect_low("pcs_tx_valid", 8'(pcs_tx_valid));
      expect_low("gen_ready", gen_ready);
      expect_low("ana_valid", 8'(ana_valid));
      expect_low("cap_valid", 8'(cap_valid));
    end
    if (reg_watch) begin
      expect_low("reg_ack", 8'(reg_ack));
    end
  end

  // LINK SIDE
  // The analyzer has no traffic here, so the receive buffer's stream is held valid.
  logic link_up;

  assign link_up = pcs_tx_valid & (&gen_ready) & ana_valid & cap_valid;

  task automatic link_case(int offset);
    window = $sformatf("link reset %0d", offset);
    rst_link_n <= 1'b1;
    for (int cycle = 0; cycle < 80 && link_up !== 1'b1; cycle++) begin
      @(negedge clk_link);
    end
    if (link_up !== 1'b1) begin
      $display("RESET PORTS: the link outputs never rose, %s", window);
      errors++;
    end
    repeat (offset) @(posedge clk_link);
    #0.2;
    window = $sformatf("link reset %0d at div_phase %0d", offset, div_phase);
    rst_link_n = 1'b0;
    #0.001;
    link_watch = 1'b1;
    repeat (6) @(posedge clk_link);
    #0.2;
    link_watch = 1'b0;
  endtask

  // REGISTER PORT
  // The host holds reg_req across each reset. The short pulse falls between two clk_reg edges.
  task automatic reg_case(string name, real width);
    window = name;
    reg_req <= 1'b0;
    repeat (2) @(posedge clk_reg);
    reg_req <= 1'b1;
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b1; cycle++) begin
      @(posedge clk_reg);
    end
    if (reg_ack !== 1'b1) begin
      $display("RESET PORTS: reg_ack never rose, %s", window);
      errors++;
    end
    @(posedge clk_reg);
    #2.0;
    rst_reg_n = 1'b0;
    #0.001;
    reg_watch = 1'b1;
    #(width);
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    #0.001;
    reg_watch = 1'b0;
    reg_req <= 1'b0;
    repeat (6) @(posedge clk_reg);
  endtask

  // SEQUENCE
  initial begin
    #0.001;
    link_watch = 1'b1;
    reg_watch = 1'b1;
    repeat (8) @(posedge clk_link);
    div_sync <= 1'b1;
    @(posedge clk_link);
    div_sync <= 1'b0;
    repeat (8) @(posedge clk_link);
    link_watch = 1'b0;
    reg_watch = 1'b0;

    pcs_tx_req <= 1'b1;
    cap_req <= 1'b1;
    force dut.ana_stream_valid = 1'b1;
    rst_reg_n <= 1'b1;
    for (int offset = 0; offset < 8; offset++) begin
      link_case(offset);
    end
    rst_link_n <= 1'b1;
    repeat (20) @(posedge clk_link);

    reg_case("long register reset", 23.0);
    reg_case("short register reset", 4.0);

    if (errors == 0) begin
      $display("RESET PORTS PASS");
    end else begin
      foreach (misses[name]) begin
        $display("RESET PORTS: %0d samples high or unknown, %s", misses[name], name);
      end
      $display("FAIL reset ports: %0d samples", errors);
      $error("RESET PORTS FAIL");
    end
    $finish;
  end

  initial begin
    #3000;
    $error("RESET PORTS FAIL: watchdog");
    $finish;
  end

endmodule
