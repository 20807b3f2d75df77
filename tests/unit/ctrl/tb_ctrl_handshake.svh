// Register handshake: every reset case of the register port, at each of the four handshake phases.

localparam logic [15:0] SCRIPT_ADDR_0 = REG_SCRIPT + 16'h08;
localparam logic [15:0] SCRIPT_DATA_0 = REG_SCRIPT + 16'h0C;

// One access with a reset at a chosen phase: 1 request up, 2 acknowledge up, 3 request down,
// 4 both down. The host keeps to the protocol across the reset and reports what it saw.
task automatic access_with_reset(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                 input int phase, input bit link, input int width_ps,
                                 output bit acked, output bit error);
  int cycles;
  acked = 1'b0;
  error = 1'b0;
  @(negedge clk_reg);
  reg_req = 1'b1;
  reg_write = write;
  reg_addr = addr;
  reg_wdata = wdata;
  if (phase == 1) begin
    if (link) begin
      wait (u_regs.request == 1'b1);
      #($urandom_range(0, 8000));
    end else begin
      repeat ($urandom_range(0, 3)) @(negedge clk_reg);
      #($urandom_range(0, 9000));
    end
    if (link) begin
      pulse_link_reset(width_ps);
    end else begin
      rst_reg_n = 1'b0;
      #(width_ps);
      rst_reg_n = 1'b1;
    end
  end
  cycles = 0;
  while (!reg_ack && cycles < TIMEOUT_CYCLES) begin
    @(negedge clk_reg);
    cycles++;
  end
  check(reg_ack == 1'b1, $sformatf("no acknowledge, phase %0d", phase));
  acked = reg_ack;
  error = reg_error;
  if (phase == 2) begin
    #($urandom_range(0, 9000));
    if (link) begin
      pulse_link_reset(width_ps);
    end else begin
      rst_reg_n = 1'b0;
      #(width_ps);
      rst_reg_n = 1'b1;
    end
    @(negedge clk_reg);
  end
  reg_req = 1'b0;
  if (phase == 3) begin
    #($urandom_range(0, 4000));
    if (link) begin
      pulse_link_reset(width_ps);
    end else begin
      rst_reg_n = 1'b0;
      #(width_ps);
      rst_reg_n = 1'b1;
    end
  end
  cycles = 0;
  while (reg_ack && cycles < TIMEOUT_CYCLES) begin
    @(negedge clk_reg);
    cycles++;
  end
  check(reg_ack == 1'b0, "acknowledge stuck high after reset");
  if (phase == 4) begin
    if (link) begin
      pulse_link_reset(width_ps);
    end else begin
      rst_reg_n = 1'b0;
      #(width_ps);
      rst_reg_n = 1'b1;
    end
  end
endtask

// The first access after a reset comes in the first clk_reg cycle after the reset ends. After a
// link reset it is refused while the front end still sees the quarter domain in reset, and it must
// then have had no effect.
task automatic first_access_after(input bit link, output int refused);
  logic [31:0] data;
  bit error;
  refused = 0;
  if (link) begin
    wait (quarter_reset == 1'b0);
  end else begin
    wait (reg_reset == 1'b0);
  end
  host_access(1'b1, REG_RX_FLUSH_CYCLES, 32'h0000_0123, data, error);
  while (error && refused < 20) begin
    refused++;
    host_access(1'b1, REG_RX_FLUSH_CYCLES, 32'h0000_0123, data, error);
  end
  check(!error, "access refused long after the reset");
  expect_reg(REG_RX_FLUSH_CYCLES, 32'h0000_0123);
  write_reg(REG_RX_FLUSH_CYCLES, 32'h0000_0040);
endtask

task automatic test_handshake();
  logic [31:0] data;
  bit          acked;
  bit          error;
  int          refused;
  int          widths [2];

  $display("handshake");
  widths = '{1200, 40000};

  // QUARTER DOMAIN IN RESET WHEN THE REQUEST ARRIVES
  rst_link_n = 1'b0;
  repeat (4) @(posedge clk_reg);
  write_reg(REG_FC_REFRESH_CYCLES, 32'h0000_0777, 1'b1);
  read_reg(REG_ID, data, 1'b1);
  check(data == 32'h0, "read during a quarter reset gives zero");
  rst_link_n = 1'b1;
  first_access_after(1'b1, refused);
  check(refused > 0, "the first access after a link reset is refused");
  expect_reg(REG_FC_REFRESH_CYCLES, 32'h0000_0400);

  // LINK RESET DURING AN ACCESS
  // The write may or may not land before the reset, but it never lands after it. A reset that
  // starts while the request waits for the quarter side is always answered with an error.
  for (int phase = 1; phase <= 4; phase++) begin
    for (int w = 0; w < 2; w++) begin
      for (int n = 0; n < 3; n++) begin
        access_with_reset(1'b1, REG_FC_REFRESH_CYCLES, 32'h0000_0777, phase, 1'b1, widths[w], acked, error);
        check(error == (phase == 1), $sformatf("link reset at phase %0d: error %0d", phase, error));
        first_access_after(1'b1, refused);
        expect_reg(REG_FC_REFRESH_CYCLES, 32'h0000_0400);
      end
    end
  end

  // REGISTER PORT RESET DURING AN ACCESS
  // Each write of SCRIPT_DATA moves SCRIPT_ADDR on by one word, so a write that landed twice shows.
  write_reg(REG_CONTROL, 32'h0000_0001);
  for (int phase = 1; phase <= 4; phase++) begin
    for (int w = 0; w < 2; w++) begin
      for (int n = 0; n < 3; n++) begin
        write_reg(SCRIPT_ADDR_0, 32'h0);
        access_with_reset(1'b1, SCRIPT_DATA_0, 32'h1234_5678, phase, 1'b0, widths[w] / 2, acked, error);
        first_access_after(1'b0, refused);
        check(refused == 0, "the first access after a register port reset is taken");
        read_reg(SCRIPT_ADDR_0, data);
        check(data == 32'h0 || data == 32'h100, $sformatf("SCRIPT_ADDR %h after a reset at phase %0d", data, phase));
        if (!error) begin
          check(data == 32'h100, $sformatf("a write answered without error landed once: %h phase %0d", data, phase));
        end
      end
    end
  end
  expect_reg(REG_CONTROL, 32'h0000_0001);

  // REQUEST HIGH WHEN THE REGISTER PORT RESET ENDS
  write_reg(SCRIPT_ADDR_0, 32'h0);
  rst_reg_n = 1'b0;
  repeat (2) @(negedge clk_reg);
  reg_req = 1'b1;
  reg_write = 1'b1;
  reg_addr = SCRIPT_DATA_0;
  reg_wdata = 32'h5555_AAAA;
  repeat (2) @(negedge clk_reg);
  rst_reg_n = 1'b1;
  wait (reg_ack == 1'b1);
  @(negedge clk_reg);
  check(reg_error == 1'b1, "request high at the end of the reset answered with an error");
  reg_req = 1'b0;
  wait (reg_ack == 1'b0);
  expect_reg(SCRIPT_ADDR_0, 32'h0);
  write_reg(REG_CONTROL, 32'h0000_0003);
endtask
