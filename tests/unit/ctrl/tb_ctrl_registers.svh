// Registers: reset values, read and write, errors, configuration outputs and counters.

function automatic logic [31:0] region_reset(input int lane);
  return 32'h0000_2000 + 32'(32 * lane);
endfunction

task automatic check_config_outputs(input logic [31:0] control, input logic [31:0] refresh,
                                    input logic [31:0] max_bytes, input logic [31:0] flush,
                                    input logic [3:0][7:0][31:0] regions, input logic [31:0] capture);
  check(cfg_rx_enable == control[0] && cfg_tx_enable == control[1], "cfg enables");
  check(cfg_fc_refresh == refresh[15:0], "cfg_fc_refresh");
  check(cfg_rx_max_bytes == max_bytes[12:0], "cfg_rx_max_bytes");
  check(cfg_rx_flush == flush[11:0], "cfg_rx_flush");
  check(cfg_cap_control == capture, "cfg_cap_control");
  for (int v = 0; v < LANES; v++) begin
    check({cfg_rx_region_rows[v], cfg_rx_region_base[v]} == regions[0][v][16:0], $sformatf("rx region %0d", v));
    check({cfg_tx_region_rows[v], cfg_tx_region_base[v]} == regions[1][v][16:0], $sformatf("tx region %0d", v));
    check({cfg_rx_desc_size[v], cfg_rx_desc_base[v]} == regions[2][v][16:0], $sformatf("rx desc %0d", v));
    check({cfg_tx_desc_size[v], cfg_tx_desc_base[v]} == regions[3][v][16:0], $sformatf("tx desc %0d", v));
  end
endtask

task automatic test_registers();
  logic [3:0][7:0][31:0] regions;
  logic [31:0]           control;
  logic [31:0]           refresh;
  logic [31:0]           max_bytes;
  logic [31:0]           flush;
  logic [31:0]           capture;
  logic [31:0]           data;
  logic [31:0]           low;
  logic [63:0]           stamp_before;
  logic [STATS-1:0][31:0] expected;
  bit                    counting;
  logic [15:0]           holes [12];

  holes = '{16'h0002, 16'h0005, 16'h00E0, 16'h00FC, 16'h0138, 16'h01FC, 16'h0204, 16'h0310,
            16'h031C, 16'h0340, 16'h0400, 16'hFFFC};

  $display("registers");

  // RESET VALUES
  expect_reg(REG_ID, BLOCK_ID);
  expect_reg(REG_CONFIG, 32'h0000_0082);
  expect_reg(REG_CONTROL, 32'h0000_0003);
  expect_reg(REG_FC_REFRESH_CYCLES, 32'h0000_0400);
  expect_reg(REG_RX_MAX_BYTES, 32'h0000_101A);
  expect_reg(REG_RX_FLUSH_CYCLES, 32'h0000_0040);
  for (int group = 0; group < 4; group++) begin
    for (int v = 0; v < LANES; v++) begin
      expect_reg(16'(REG_RX_REGION + 16'(32 * group + 4 * v)), region_reset(v));
      regions[group][v] = region_reset(v);
    end
  end
  expect_reg(REG_CAP_CONTROL, 32'h0);
  for (int e = 0; e < 2; e++) begin
    expect_reg(16'(REG_SCRIPT + 16'(32 * e)), 32'h0);
    expect_reg(16'(REG_SCRIPT + 16'(32 * e + 4)), 32'h0);
    expect_reg(16'(REG_SCRIPT + 16'(32 * e + 8)), 32'h0);
  end
  check_config_outputs(32'h3, 32'h400, 32'h101A, 32'h40, regions, 32'h0);

  // READ AND WRITE
  control = 32'h0000_0002;
  refresh = 32'h0000_1234;
  max_bytes = 32'h0000_0800;
  flush = 32'h0000_0ABC;
  capture = 32'hA5C3_F006;
  write_reg(REG_CONTROL, control | 32'hFFFF_FFF0);
  write_reg(REG_FC_REFRESH_CYCLES, refresh | 32'hFFFF_0000);
  write_reg(REG_RX_MAX_BYTES, max_bytes);
  write_reg(REG_RX_FLUSH_CYCLES, flush | 32'hF000_0000);
  for (int group = 0; group < 4; group++) begin
    for (int v = 0; v < LANES; v++) begin
      regions[group][v] = {15'd0, 9'(1 + (group * 67 + v * 29) % 256), 8'($urandom)};
      write_reg(16'(REG_RX_REGION + 16'(32 * group + 4 * v)), regions[group][v] | 32'hFFFE_0000);
    end
  end
  write_reg(REG_CAP_CONTROL, capture);
  write_reg(REG_SCRIPT + 16'h00, 32'h0);
  write_reg(REG_SCRIPT + 16'h28, 32'h0000_05A7);
  expect_reg(REG_SCRIPT + 16'h28, 32'h0000_05A7);
  expect_reg(REG_SCRIPT + 16'h08, 32'h0);
  expect_reg(REG_SCRIPT + 16'h20, 32'h0);
  write_reg(REG_SCRIPT + 16'h2C, 32'h1111_2222);
  expect_reg(REG_SCRIPT + 16'h28, 32'h0000_06A7);
  for (int word = 0; word < 7; word++) begin
    write_reg(REG_SCRIPT + 16'h2C, 32'h1111_2222);
  end
  expect_reg(REG_SCRIPT + 16'h28, 32'h0000_05A8);
  write_reg(REG_SCRIPT + 16'h28, 32'h0000_07FF);
  write_reg(REG_SCRIPT + 16'h2C, 32'h1111_2222);
  expect_reg(REG_SCRIPT + 16'h28, 32'h0000_0000);
  expect_reg(REG_CONTROL, control);
  expect_reg(REG_FC_REFRESH_CYCLES, refresh);
  expect_reg(REG_RX_MAX_BYTES, max_bytes);
  expect_reg(REG_RX_FLUSH_CYCLES, flush);
  for (int group = 0; group < 4; group++) begin
    for (int v = 0; v < LANES; v++) begin
      expect_reg(16'(REG_RX_REGION + 16'(32 * group + 4 * v)), regions[group][v]);
    end
  end
  expect_reg(REG_CAP_CONTROL, capture);
  check_config_outputs(control, refresh, max_bytes, flush, regions, capture);

  // A lane's transmit flag rises once for each write of its TX_REGION and TX_DESC_REGION, and the
  // last rise shows both new regions.
  for (int v = 0; v < LANES; v++) begin
    check(tx_region_flags[v] == 2, $sformatf("lane %0d transmit region flag rose %0d times, expected 2", v,
                                             tx_region_flags[v]));
    check(tx_region_at_flag[v] == regions[1][v][16:0] && tx_desc_at_flag[v] == regions[3][v][16:0],
          $sformatf("lane %0d transmit regions at the flag", v));
  end

  // LIMITS
  write_reg(REG_FC_REFRESH_CYCLES, 32'd63, 1'b1);
  write_reg(REG_RX_REGION, 32'h0000_0005, 1'b1);
  write_reg(REG_TX_DESC_REGION + 16'd28, 32'h0001_0100, 1'b1);
  expect_reg(REG_FC_REFRESH_CYCLES, refresh);
  expect_reg(REG_RX_REGION, regions[0][0]);
  expect_reg(REG_TX_DESC_REGION + 16'd28, regions[3][7]);
  write_reg(REG_FC_REFRESH_CYCLES, 32'd64);
  write_reg(REG_RX_REGION, 32'h0001_0003);
  expect_reg(REG_FC_REFRESH_CYCLES, 32'd64);
  expect_reg(REG_RX_REGION, 32'h0001_0003);
  check(cfg_rx_region_rows[0] == 9'd256 && cfg_rx_region_base[0] == 8'd3, "256-row region");
  for (int v = 0; v < LANES; v++) begin
    check(tx_region_flags[v] == 2, $sformatf("lane %0d transmit region flag rose on a refused or receive write", v));
  end

  // ERRORS
  write_reg(REG_ID, 32'h1, 1'b1);
  write_reg(REG_CONFIG, 32'h1, 1'b1);
  write_reg(REG_TIMESTAMP_LOW, 32'h1, 1'b1);
  write_reg(REG_TIMESTAMP_HIGH, 32'h1, 1'b1);
  write_reg(REG_RX_CREDIT + 16'd4, 32'h1, 1'b1);
  write_reg(REG_TX_CREDIT + 16'd28, 32'h1, 1'b1);
  write_reg(REG_STATS, 32'h1, 1'b1);
  write_reg(REG_STATS + 16'h34, 32'h1, 1'b1);
  write_reg(REG_SCRIPT + 16'h24, 32'h1, 1'b1);
  read_reg(REG_SCRIPT + 16'h0C, data, 1'b1);
  check(data == 32'h0, "error read data is zero");
  for (int i = 0; i < 12; i++) begin
    read_reg(holes[i], data, 1'b1);
    write_reg(holes[i], 32'hFFFF_FFFF, 1'b1);
  end
  expect_reg(REG_CONTROL, control);
  expect_reg(REG_CAP_CONTROL, capture);

  // CREDITS
  for (int v = 0; v < LANES; v++) begin
    expect_reg(16'(REG_RX_CREDIT + 16'(4 * v)), {4'd0, rx_abr[v], 4'd0, rx_credit[v]});
    expect_reg(16'(REG_TX_CREDIT + 16'(4 * v)), {4'd0, tx_fctbs[v], 4'd0, tx_credit[v]});
  end

  // TIMESTAMP
  stamp_before = link_cycle;
  read_reg(REG_TIMESTAMP_LOW, low);
  check(low > stamp_before[31:0] && low < stamp_before[31:0] + 32'd200, $sformatf("timestamp %0d after %0d", low, stamp_before));
  expect_reg(REG_TIMESTAMP_HIGH, 32'h0);

  // COUNTERS
  // Units add 0 to 15 per link cycle; the counts stop stamp_before they are read.
  write_reg(REG_CAP_CONTROL, 32'h0);
  for (int i = 0; i < STATS; i++) begin
    read_reg(16'(REG_STATS + 16'(4 * i)), expected[i]);
  end
  counting = 1'b1;
  fork
    begin
      while (counting) begin
        @(posedge link_clock);
        for (int i = 0; i < 12; i++) begin
          if (unit_stat[i] != 4'd0) begin
            expected[i] = expected[i] + 32'(unit_stat[i]);
          end
        end
      end
    end
    begin
      for (int n = 0; n < 3000; n++) begin
        @(negedge link_clock);
        for (int i = 0; i < 12; i++) begin
          unit_stat[i] = ($urandom % 3 == 0) ? 4'($urandom) : 4'd0;
        end
      end
      @(negedge link_clock);
      unit_stat = '0;
      wait_link(2);
      counting = 1'b0;
    end
  join
  for (int i = 0; i < 12; i++) begin
    expect_reg(16'(REG_STATS + 16'(4 * i)), expected[i]);
  end

  // Every register returns to its reset value after a link reset, and the counters are cleared.
  pulse_link_reset(3000);
  wait (!quarter_reset);
  repeat (20) @(posedge clk_reg);
  expect_reg(REG_CONTROL, 32'h3);
  expect_reg(REG_RX_REGION, region_reset(0));
  expect_reg(REG_CAP_CONTROL, 32'h0);
  for (int i = 0; i < STATS; i++) begin
    expect_reg(16'(REG_STATS + 16'(4 * i)), 32'h0);
  end
endtask
