`timescale 1ps / 1ps
// Unit testbench of the statistics counters and the timestamp over their upper nibbles.
module tb_llx_stats;

  import llx_pkg::*;

  localparam int CYCLES = 1_300_000;
  localparam int REPORT_LIMIT = 10;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic [STATS-1:0][3:0] increment = '0;
  logic                  cap_clear = 1'b0;
  logic [3:0]            select = '0;
  logic [31:0]           count_value;
  logic [63:0]           timestamp;

  always #370 clk = ~clk;

  llx_stats dut (
    .link_clock     (clk),
    .link_reset     (rst),
    .stat_increment (increment),
    .cap_clear      (cap_clear),
    .select         (select),
    .count_value    (count_value),
    .timestamp      (timestamp)
  );

  // REFERENCE
  // The counters add each increment two edges after it is driven, and the timestamp is 0 in the
  // cycle in which the reset is released.
  logic [STATS-1:0][31:0] expected;
  logic [STATS-1:0][3:0]  pending;
  longint unsigned        cycle;
  int                     failures = 0;
  int                     checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("MISMATCH at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  initial begin
    expected = '0;
    pending = '0;
    cycle = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      for (int i = 0; i < STATS; i++) begin
        expected[i] = expected[i] + 32'(pending[i]);
      end
      check(timestamp == 64'(n + 1), $sformatf("timestamp %0d", timestamp));
      for (int i = 0; i < STATS; i++) begin
        if (4'(n % STATS) == 4'(i)) begin
          check(count_value == expected[i], $sformatf("counter %0d: %h, expected %h", i, count_value, expected[i]));
        end
      end
      for (int i = 0; i < STATS; i++) begin
        pending[i] = increment[i];
        increment[i] = ($urandom_range(0, 7) != 0) ? 4'd15 : 4'($urandom);
      end
      select = 4'((n + 1) % STATS);
      cycle++;
    end
    check(expected[0] > 32'h0100_0000, "the top byte was reached");
    if (failures != 0) begin
      $fatal(1, "FAIL: %0d of %0d checks failed", failures, checks);
    end
    $display("PASS: %0d checks, counter 0 at %h", checks, expected[0]);
    $finish;
  end

endmodule
