// Trigger and capture: records of chosen packets in the capture buffer, and their readout.
module llx_capture
  import llx_pkg::*;
(
  input  logic              link_clock,
  input  logic              link_reset,
  input  logic              quarter_clock,
  input  logic              quarter_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       timestamp,      // records keep bits 59:0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       cfg_control,
  input  logic              clear,          // quarter pulse

  // TAPS
  input  logic              rx_valid,
  input  logic [511:0]      rx_data,
  input  logic [15:0]       rx_start,
  input  logic              tx_valid,
  input  logic [511:0]      tx_data,
  input  logic [15:0]       tx_start,

  // READOUT (quarter domain)
  input  logic              cap_req,
  input  logic [8:0]        cap_addr,
  output logic              cap_valid,
  output logic [255:0]      cap_data,

  output logic [1:0][3:0]   stat
);

  // Each tap gets one link stage at the unit's edge, so that the compare starts from a register. A
  // beat then enters the window one cycle after its tap cycle. For transmit the timestamp then equals
  // the tap cycle plus TX_CAP_DELAY and is recorded as it is. For receive it is delayed by
  // RX_CAP_DELAY + 1 cycles.
  localparam int INPUT_STAGES = 1;
  localparam int RX_STAMP_DELAY = RX_CAP_DELAY + INPUT_STAGES;

  // LOCAL CONFIGURATION
  // A link copy of the static trigger settings keeps the quarter to link crossing off the compare.
  logic [31:0] control;

  always_ff @(posedge link_clock) begin
    control <= cfg_control;
  end

  // STAMPS
  logic [RX_STAMP_DELAY-1:0][59:0] stamp_delay;

  always_ff @(posedge link_clock) begin
    stamp_delay[0] <= timestamp[59:0];
    for (int i = 1; i < RX_STAMP_DELAY; i++) begin
      stamp_delay[i] <= stamp_delay[i-1];
    end
  end

  // DIRECTIONS
  logic [8:0]   rows_used;
  logic         rx_want;
  logic         rx_take;
  logic [15:0]  rx_match;
  logic         rx_record_valid;
  logic [511:0] rx_record;
  logic [7:0]   rx_record_row;
  logic         rx_grant;
  logic         tx_want;
  logic         tx_take;
  logic [15:0]  tx_match;
  logic         tx_record_valid;
  logic [511:0] tx_record;
  logic [7:0]   tx_record_row;
  logic         tx_grant;

  llx_capture_trigger #(.INPUT_STAGES(INPUT_STAGES), .DIRECTION(1'b0)) u_rx (
    .clk          (link_clock),
    .rst          (link_reset),
    .clear        (clear),
    .cfg_control  (control),
    .tap_valid    (rx_valid),
    .tap_data     (rx_data),
    .tap_start    (rx_start),
    .beat_stamp   (stamp_delay[RX_STAMP_DELAY-1]),
    .want         (rx_want),
    .accept       (rx_take),
    .accept_row   (rows_used[7:0]),
    .accept_after (1'b0),
    .match        (rx_match),
    .record_valid (rx_record_valid),
    .record       (rx_record),
    .record_row   (rx_record_row),
    .grant        (rx_grant)
  );

  llx_capture_trigger #(.INPUT_STAGES(INPUT_STAGES), .DIRECTION(1'b1)) u_tx (
    .clk          (link_clock),
    .rst          (link_reset),
    .clear        (clear),
    .cfg_control  (control),
    .tap_valid    (tx_valid),
    .tap_data     (tx_data),
    .tap_start    (tx_start),
    .beat_stamp   (timestamp[59:0]),
    .want         (tx_want),
    .accept       (tx_take),
    .accept_row   (rows_used[7:0]),
    .accept_after (rx_take),
    .match        (tx_match),
    .record_valid (tx_record_valid),
    .record       (tx_record),
    .record_row   (tx_record_row),
    .grant        (tx_grant)
  );

  // ROW ALLOCATION
  // Rows are given out in match order, receive first within a cycle, and stop at 256. A transmit
  // record of a cycle in which receive also takes one gets the next row, added in its shift stage.
  logic [8:0] rows_plus_1;
  logic [8:0] rows_plus_2;

  assign rx_take = rx_want & ~rows_used[8];
  assign tx_take = tx_want & ~rows_used[8] & ~(rx_want & (rows_used[7:0] == 8'hFF));
  assign rows_plus_1 = rows_used + 9'd1;
  assign rows_plus_2 = rows_used + 9'd2;

  always_ff @(posedge link_clock) begin
    if (link_reset || clear) begin
      rows_used <= '0;
    end else if (rx_take && tx_take) begin
      rows_used <= rows_plus_2;
    end else if (rx_take || tx_take) begin
      rows_used <= rows_plus_1;
    end
  end

  // MISSED MATCHES
  // Counted in three stages after the compare. Misses of one cycle can exceed the four-bit
  // increment, so they wait in a backlog that gives up to 15 a cycle.
  logic [15:0]     rx_match_late;
  logic [15:0]     tx_match_late;
  logic            rx_take_late;
  logic            tx_take_late;
  logic [3:0][3:0] halves;
  logic [1:0]      takes;
  logic [5:0]      missed_now;
  logic [8:0]      backlog;
  logic [3:0]      missed_out;
  logic [9:0]      backlog_sum;

  always_ff @(posedge link_clock) begin
    if (link_reset || clear) begin
      rx_match_late <= '0;
      tx_match_late <= '0;
      rx_take_late <= 1'b0;
      tx_take_late <= 1'b0;
      halves <= '0;
      takes <= '0;
      missed_now <= '0;
    end else begin
      rx_match_late <= rx_match;
      tx_match_late <= tx_match;
      rx_take_late <= rx_take;
      tx_take_late <= tx_take;
      halves[0] <= ones_count(rx_match_late[7:0]);
      halves[1] <= ones_count(rx_match_late[15:8]);
      halves[2] <= ones_count(tx_match_late[7:0]);
      halves[3] <= ones_count(tx_match_late[15:8]);
      takes <= {tx_take_late, rx_take_late};
      missed_now <= ({2'd0, halves[0]} + {2'd0, halves[1]}) + ({2'd0, halves[2]} + {2'd0, halves[3]})
                    - {5'd0, takes[0]} - {5'd0, takes[1]};
    end
  end

  // Adder tree over a byte: pairs, then nibbles.
  function automatic logic [3:0] ones_count(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] nibbles;
    for (int k = 0; k < 4; k++) begin
      pairs[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      nibbles[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k+1]};
    end
    ones_count = {1'b0, nibbles[0]} + {1'b0, nibbles[1]};
  endfunction

  assign missed_out = (backlog[8:4] != 5'd0) ? 4'd15 : backlog[3:0];
  assign backlog_sum = {1'b0, backlog} + {4'd0, missed_now} - {6'd0, missed_out};

  always_ff @(posedge link_clock) begin
    if (link_reset || clear) begin
      backlog <= '0;
      stat <= '0;
    end else begin
      backlog <= backlog_sum[9] ? 9'h1FF : backlog_sum[8:0];
      stat[1] <= missed_out;
      stat[0] <= {3'd0, rx_grant | tx_grant};
    end
  end

  // READ REQUESTS (quarter domain)
  // Two quarter stages ahead of the read give cap_data at the third edge after the request.
  logic       request_0;
  logic       request_1;
  logic       read_flag;
  logic       read_toggle;
  logic [8:0] address_0;
  logic [8:0] address_1;
  logic [8:0] read_address;

  always_ff @(posedge quarter_clock) begin
    if (quarter_reset) begin
      request_0 <= 1'b0;
      request_1 <= 1'b0;
      read_flag <= 1'b0;
      read_toggle <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      request_0 <= cap_req;
      request_1 <= request_0;
      read_flag <= request_1;
      cap_valid <= read_flag;
      if (request_1) begin
        read_toggle <= ~read_toggle;
      end
    end
  end

  always_ff @(posedge quarter_clock) begin
    address_0 <= cap_addr;
    address_1 <= address_0;
    if (request_1) begin
      read_address <= address_1;
    end
  end

  // BUFFER PORT
  // A new read is seen in the link cycle right after the quarter edge and takes the port in the
  // cycle after that. The other cycles write one record each, taking the two directions in turn.
  logic         read_seen;
  logic         read_pending;
  logic         read_now;
  logic         read_late;
  logic         read_high;
  logic [7:0]   read_row;
  logic         prefer_tx;
  logic         write_now;
  logic [7:0]   mem_address;
  logic [511:0] write_data;
  logic [511:0] mem_data;
  logic [255:0] read_data;

  assign read_pending = read_toggle ^ read_seen;
  assign rx_grant = ~read_now & ~clear & rx_record_valid & (~tx_record_valid | ~prefer_tx);
  assign tx_grant = ~read_now & ~clear & tx_record_valid & (~rx_record_valid | prefer_tx);
  assign write_now = rx_grant | tx_grant;
  assign mem_address = read_now ? read_row : (tx_grant ? tx_record_row : rx_record_row);
  assign write_data = tx_grant ? tx_record : rx_record;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      read_seen <= 1'b0;
      read_now <= 1'b0;
      read_late <= 1'b0;
      prefer_tx <= 1'b0;
    end else begin
      read_now <= read_pending;
      read_late <= read_now;
      if (read_pending) begin
        read_seen <= ~read_seen;
      end
      if (rx_grant && tx_record_valid) begin
        prefer_tx <= 1'b1;
      end else if (tx_grant && rx_record_valid) begin
        prefer_tx <= 1'b0;
      end
    end
  end

  always_ff @(posedge link_clock) begin
    if (read_pending) begin
      read_row <= read_address[8:1];
      read_high <= read_address[0];
    end
  end

  llx_sram_256x128 u_mem_0 (
    .clk        (link_clock),
    .enable     (write_now | (read_now & ~read_high)),
    .write      (write_now),
    .address    (mem_address),
    .write_data (write_data[127:0]),
    .read_data  (mem_data[127:0])
  );

  llx_sram_256x128 u_mem_1 (
    .clk        (link_clock),
    .enable     (write_now | (read_now & ~read_high)),
    .write      (write_now),
    .address    (mem_address),
    .write_data (write_data[255:128]),
    .read_data  (mem_data[255:128])
  );

  llx_sram_256x128 u_mem_2 (
    .clk        (link_clock),
    .enable     (write_now | (read_now & read_high)),
    .write      (write_now),
    .address    (mem_address),
    .write_data (write_data[383:256]),
    .read_data  (mem_data[383:256])
  );

  llx_sram_256x128 u_mem_3 (
    .clk        (link_clock),
    .enable     (write_now | (read_now & read_high)),
    .write      (write_now),
    .address    (mem_address),
    .write_data (write_data[511:384]),
    .read_data  (mem_data[511:384])
  );

  // READ DATA
  // The macro output is registered in the cycle after the read, the third of the quarter cycle, and
  // holds until the quarter edge that drives cap_data.
  always_ff @(posedge link_clock) begin
    if (read_late) begin
      read_data <= read_high ? mem_data[511:256] : mem_data[255:0];
    end
  end

  always_ff @(posedge quarter_clock) begin
    if (read_flag) begin
      cap_data <= read_data;
    end
  end

endmodule
