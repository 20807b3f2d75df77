// Statistics counters and the link-cycle timestamp, counted on the link clock.
module llx_stats
  import llx_pkg::*;
(
  input  logic                   link_clock,
  input  logic                   link_reset,
  input  logic [STATS-1:0][3:0]  stat_increment,
  input  logic                   cap_clear,     // quarter domain pulse
  input  logic                   reading,       // quarter domain: select is being read
  input  logic [3:0]             select,        // quarter domain, counter to read
  output logic [31:0]            count_value,
  output logic [63:0]            timestamp      // runs STAMP_LEAD cycles ahead
);

  // The timestamp bus runs two link cycles ahead of the count since reset, so that the script
  // engines compare with it at once. The registers, whose reads are not exact to the cycle, and
  // capture, which allows for it, take it as it is.
  localparam logic [63:0] STAMP_LEAD = 64'd2;

  // The lowest bits of each counter add the increment, and their carry waits in a flag. One shared
  // incrementer adds the flags to the upper bits, one counter a cycle in turn, or the counter being
  // read. A register access reads for one quarter cycle and may clear the capture counts in the
  // next, and accesses are many quarter cycles apart, so a counter is visited at least every 28
  // cycles (14 in turn and two quarter cycles stretched by a sync). Its low part wraps at most every
  // 34, so no carry is lost. The upper bits are cleared by visits too: every counter in turn for
  // WIPE_CYCLES cycles after a link reset, and the two capture counts while the capture clear lasts.
  // A clear that reached them directly would keep a multiplexer on each bit.
  localparam int LOW_BITS = 9;
  localparam int HIGH_BITS = 32 - LOW_BITS;
  localparam logic [3:0] WIPE_CYCLES = 4'd15;

  // TIMESTAMP
  // Nibble n steps when all the bits below it are ones. That is known one cycle ahead, when they
  // are all ones but the lowest, and is kept in a register, so that no carry runs through 64 bits.
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      timestamp[3:0] <= STAMP_LEAD[3:0];
    end else begin
      timestamp[3:0] <= timestamp[3:0] + 4'd1;
    end
  end

  for (genvar n = 1; n < 16; n++) begin : g_stamp
    logic carry_in;

    always_ff @(posedge link_clock) begin
      if (link_reset) begin
        timestamp[4*n+3:4*n] <= STAMP_LEAD[4*n+3:4*n];
        carry_in <= 1'b0;
      end else begin
        carry_in <= (timestamp[4*n-1:0] == {{(4*n-1){1'b1}}, 1'b0});
        if (carry_in) begin
          timestamp[4*n+3:4*n] <= timestamp[4*n+3:4*n] + 4'd1;
        end
      end
    end
  end

  // VISIT
  logic [3:0]                      turn;
  logic [3:0]                      visit_next;
  logic [STATS-1:0]                visit;           // one-hot
  logic [3:0]                      wipe_count;
  logic                            capture_wipe;
  logic                            wipe;
  logic [STATS-1:0][HIGH_BITS-1:0] high;
  logic [STATS-1:0][LOW_BITS-1:0]  low;
  logic [STATS-1:0]                carry;
  logic [HIGH_BITS-1:0]            high_visited;
  logic                            carry_visited;
  logic [HIGH_BITS-1:0]            high_next;
  logic [LOW_BITS-1:0]             low_visited;

  // The counter to visit is registered, one-hot, so that the quarter select starts no path into the
  // counters.
  always_comb begin
    if (cap_clear) begin
      visit_next = turn[0] ? 4'(STAT_CAP_MISSED) : 4'(STAT_CAP_RECORDS);
    end else if (reading) begin
      visit_next = select;
    end else begin
      visit_next = turn;
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      turn <= '0;
      visit <= '0;
      wipe_count <= WIPE_CYCLES;
      capture_wipe <= 1'b0;
    end else begin
      turn <= (turn == 4'(STATS - 1)) ? 4'd0 : turn + 4'd1;
      for (int i = 0; i < STATS; i++) begin
        visit[i] <= (visit_next == 4'(i));
      end
      if (wipe_count != 4'd0) begin
        wipe_count <= wipe_count - 4'd1;
      end
      capture_wipe <= cap_clear;
    end
  end

  assign wipe = (wipe_count != 4'd0) | capture_wipe;

  always_comb begin
    high_visited = '0;
    carry_visited = 1'b0;
    low_visited = '0;
    for (int i = 0; i < STATS; i++) begin
      high_visited = high_visited | (high[i] & {HIGH_BITS{visit[i]}});
      carry_visited = carry_visited | (carry[i] & visit[i]);
      low_visited = low_visited | (low[i] & {LOW_BITS{visit[i]}});
    end
  end

  assign high_next = high_visited + HIGH_BITS'(carry_visited);

  // The read value is registered as well. The counter read is selected for the whole quarter cycle in
  // which the value is taken, and shows two link cycles after its start.
  always_ff @(posedge link_clock) begin
    count_value <= {high_next, low_visited};
  end

  // COUNTERS
  // The low parts of the capture counts are cleared with the capture buffer, on every link edge that
  // sees the quarter pulse, so that they restart in step with the capture unit.
  for (genvar i = 0; i < STATS; i++) begin : g_count
    logic              clear;
    logic [LOW_BITS:0] low_sum;
    logic              visited;

    if (i == STAT_CAP_RECORDS || i == STAT_CAP_MISSED) begin : g_capture
      assign clear = link_reset | cap_clear;
    end else begin : g_other
      assign clear = link_reset;
    end

    assign low_sum = {1'b0, low[i]} + {{(LOW_BITS-3){1'b0}}, stat_increment[i]};
    assign visited = visit[i] & (carry[i] | wipe);

    always_ff @(posedge link_clock) begin
      if (clear) begin
        low[i] <= '0;
        carry[i] <= 1'b0;
      end else begin
        low[i] <= low_sum[LOW_BITS-1:0];
        carry[i] <= (carry[i] & ~visited) | low_sum[LOW_BITS];
      end
    end

    always_ff @(posedge link_clock) begin
      if (visited) begin
        high[i] <= high_next & {HIGH_BITS{~wipe}};
      end
    end
  end

endmodule
