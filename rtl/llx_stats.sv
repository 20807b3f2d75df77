// Statistics counters and the link-cycle timestamp, counted on the link clock.
module llx_stats
  import llx_pkg::*;
(
  input  logic                   link_clock,
  input  logic                   link_reset,
  input  logic [STATS-1:0][3:0]  stat_increment,
  input  logic                   cap_clear,     // quarter domain pulse
  input  logic [3:0]             select,        // quarter domain, counter to read
  output logic [31:0]            count_value,
  output logic [63:0]            timestamp
);

  // TIMESTAMP
  // Nibble n steps when all the bits below it are ones. That is known one cycle ahead, when they
  // are all ones but the lowest, and is kept in a register, so that no carry runs through 64 bits.
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      timestamp[3:0] <= '0;
    end else begin
      timestamp[3:0] <= timestamp[3:0] + 4'd1;
    end
  end

  for (genvar n = 1; n < 16; n++) begin : g_stamp
    logic carry;

    always_ff @(posedge link_clock) begin
      if (link_reset) begin
        timestamp[4*n+3:4*n] <= '0;
        carry <= 1'b0;
      end else begin
        carry <= (timestamp[4*n-1:0] == {{(4*n-1){1'b1}}, 1'b0});
        if (carry) begin
          timestamp[4*n+3:4*n] <= timestamp[4*n+3:4*n] + 4'd1;
        end
      end
    end
  end

  // COUNTERS
  // Increments are registered first and counted one cycle later. The capture counts are cleared
  // with the capture buffer, on every link edge that sees the quarter pulse, so that they restart in
  // step with the capture unit.
  logic [STATS-1:0][3:0]  increment;
  logic [STATS-1:0][31:0] count;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      increment <= '0;
    end else begin
      increment <= stat_increment;
    end
  end

  for (genvar i = 0; i < STATS; i++) begin : g_count
    logic clear;

    if (i == STAT_CAP_RECORDS || i == STAT_CAP_MISSED) begin : g_capture
      assign clear = link_reset | cap_clear;
    end else begin : g_other
      assign clear = link_reset;
    end

    // The lowest nibble adds the increment. Each higher nibble steps on its carry out when all the
    // nibbles between are ones, which is kept in a register per nibble, so that no carry runs
    // further than one nibble in a cycle.
    logic [4:0] low_sum;
    logic       carry;
    logic [7:2] ones;

    assign low_sum = {1'b0, count[i][3:0]} + {1'b0, increment[i]};
    assign carry = low_sum[4];

    always_ff @(posedge link_clock) begin
      if (clear) begin
        count[i][3:0] <= '0;
      end else begin
        count[i][3:0] <= low_sum[3:0];
      end
    end

    always_ff @(posedge link_clock) begin
      if (clear) begin
        count[i][7:4] <= '0;
      end else if (carry) begin
        count[i][7:4] <= count[i][7:4] + 4'd1;
      end
    end

    for (genvar n = 2; n < 8; n++) begin : g_nibble
      always_ff @(posedge link_clock) begin
        if (clear) begin
          count[i][4*n+3:4*n] <= '0;
          ones[n] <= 1'b0;
        end else if (carry) begin
          ones[n] <= (count[i][4*n-1:4] == {{(4*n-5){1'b1}}, 1'b0});
          if (ones[n]) begin
            count[i][4*n+3:4*n] <= count[i][4*n+3:4*n] + 4'd1;
          end
        end
      end
    end
  end

  // READ SELECT
  // Counter to quarter register is a timed path of one link period.
  always_comb begin
    count_value = '0;
    for (int i = 0; i < STATS; i++) begin
      if (select == 4'(i)) begin
        count_value = count[i];
      end
    end
  end

endmodule
