`timescale 1ps / 1ps
// Unit testbench of the statistics counters and the timestamp over their upper bits.
module tb_llx_stats;

  import llx_pkg::*;

  localparam int CYCLES = 1_300_000;
  localparam int REPORT_LIMIT = 10;
  localparam int STAMP_LEAD = 2;
  localparam int READ_CYCLES = 4;      // a quarter cycle of reading
  localparam int READ_LATENCY = 2;
  localparam int READ_GAP = 5;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic [STATS-1:0][3:0] increment = '0;
  logic                  cap_clear = 1'b0;
  logic                  reading = 1'b0;
  logic [3:0]            select = '0;
  logic [31:0]           count_value;
  logic [63:0]           timestamp;

  always #370 clk = ~clk;

  llx_stats dut (
    .link_clock     (clk),
    .link_reset     (rst),
    .stat_increment (increment),
    .cap_clear      (cap_clear),
    .reading        (reading),
    .select         (select),
    .count_value    (count_value),
    .timestamp      (timestamp)
  );

  // REFERENCE
  // A counter adds each increment on the edge after it is driven, and a read shows the counters as
  // they were READ_LATENCY - 1 edges before. The capture clear empties the capture counts on every
  // edge that sees it. The timestamp bus is STAMP_LEAD in the cycle in which the reset is released.
  logic [STATS-1:0][31:0] expected;
  logic [STATS-1:0][31:0] previous;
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
    int slot_cycle;
    int slots_since_read;
    int counter;
    expected = '0;
    previous = '0;
    cycle = 0;
    slot_cycle = 0;
    slots_since_read = 0;
    counter = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < CYCLES; n++) begin
      @(posedge clk);
      previous = expected;
      for (int i = 0; i < STATS; i++) begin
        if (cap_clear && (i == STAT_CAP_RECORDS || i == STAT_CAP_MISSED)) begin
          expected[i] = '0;
        end else begin
          expected[i] = expected[i] + 32'(increment[i]);
        end
      end
      @(negedge clk);
      check(timestamp == 64'(n + 1 + STAMP_LEAD), $sformatf("timestamp %0d", timestamp));

      // Slots of a quarter cycle, as the register file gives them: an access reads in one slot and
      // may clear the capture counts in the next, and accesses are READ_GAP slots apart at least.
      // A read holds its select and is checked from READ_LATENCY cycles on.
      slot_cycle++;
      if (reading && slot_cycle >= READ_LATENCY) begin
        check(count_value == previous[counter], $sformatf("counter %0d: %h, expected %h", counter, count_value,
                                                          previous[counter]));
      end
      if (slot_cycle == READ_CYCLES) begin
        slot_cycle = 0;
        cap_clear = reading && ($urandom_range(0, 99) == 0);
        reading = !reading && (slots_since_read >= READ_GAP) && ($urandom_range(0, 2) == 0);
        slots_since_read = reading ? 0 : slots_since_read + 1;
        counter = $urandom_range(0, STATS - 1);
        select = 4'(counter);
      end

      // Increments mostly at their largest, so that the upper bits are reached.
      for (int i = 0; i < STATS; i++) begin
        increment[i] = ($urandom_range(0, 7) != 0) ? 4'd15 : 4'($urandom);
      end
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
