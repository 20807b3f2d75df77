// Trigger and capture: records of chosen packets in the capture buffer, and their readout.
module llx_capture
  import llx_pkg::*;
(
  input  logic              link_clock,
  input  logic              link_reset,
  input  logic              quarter_clock,
  input  logic              quarter_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       timestamp,      // runs STAMP_LEAD cycles ahead; records keep bits 59:0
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

  // The timestamp bus runs STAMP_LEAD cycles ahead of the count (llx_stats). A receive stamp is
  // taken STAMP_DELAY cycles behind the bus, a transmit stamp TX_STAMP_WAIT cycles after its take.
  localparam int STAMP_LEAD = 2;
  localparam int STAMP_DELAY = RX_CAP_DELAY + STAMP_LEAD;
  localparam int TX_STAMP_WAIT = RX_CAP_DELAY + TX_CAP_DELAY - 1;

  // TRANSMIT STAGE
  // The transmit tap comes from the far side of the block, so it gets one link stage here. The
  // receive tap is compared as it arrives.
  logic         tx_stage_valid;
  logic [511:0] tx_stage_data;
  logic [15:0]  tx_stage_start;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      tx_stage_valid <= 1'b0;
    end else begin
      tx_stage_valid <= tx_valid;
    end
  end

  always_ff @(posedge link_clock) begin
    if (tx_valid) begin
      tx_stage_data <= tx_data;
      tx_stage_start <= tx_start;
    end
  end

  // TRIGGERS
  logic       rx_match;
  logic [3:0] rx_first;
  logic       rx_late;
  logic [1:0] rx_resolved;
  logic [1:0][3:0] rx_count;
  logic       tx_match;
  logic [3:0] tx_first;
  logic       tx_late;
  logic [1:0] tx_resolved;
  logic [1:0][3:0] tx_count;

  llx_capture_trigger #(.DIRECTION(1'b0)) u_rx_trigger (
    .clk         (link_clock),
    .rst         (link_reset),
    .clear       (clear),
    .cfg_control (cfg_control),
    .beat_valid  (rx_valid),
    .beat_data   (rx_data),
    .beat_start  (rx_start),
    .match_any   (rx_match),
    .match_first (rx_first),
    .late_any    (rx_late),
    .resolved    (rx_resolved),
    .count       (rx_count)
  );

  llx_capture_trigger #(.DIRECTION(1'b1)) u_tx_trigger (
    .clk         (link_clock),
    .rst         (link_reset),
    .clear       (clear),
    .cfg_control (cfg_control),
    .beat_valid  (tx_stage_valid),
    .beat_data   (tx_stage_data),
    .beat_start  (tx_stage_start),
    .match_any   (tx_match),
    .match_first (tx_first),
    .late_any    (tx_late),
    .resolved    (tx_resolved),
    .count       (tx_count)
  );

  // READOUT REQUESTS (quarter domain)
  // A request waits two quarter cycles, is read in the third, and shows on the third edge after its own.
  logic       request_0;
  logic       request_1;
  logic       request_2;
  logic       read_valid;
  logic       quarter_tick;
  logic [8:0] address_0;
  logic [8:0] address_1;
  logic [8:0] address_2;

  always_ff @(posedge quarter_clock) begin
    if (quarter_reset) begin
      request_0 <= 1'b0;
      request_1 <= 1'b0;
      request_2 <= 1'b0;
      read_valid <= 1'b0;
      quarter_tick <= 1'b0;
    end else begin
      request_0 <= cap_req;
      request_1 <= request_0;
      request_2 <= request_1;
      read_valid <= request_2;
      quarter_tick <= ~quarter_tick;
    end
  end

  // The port valid drops with the reset's assertion, not at the next quarter edge.
  assign cap_valid = read_valid & ~quarter_reset;

  always_ff @(posedge quarter_clock) begin
    address_0 <= cap_addr;
    address_1 <= address_0;
    address_2 <= address_1;
  end

  // READ SLOT
  // The link side finds each quarter edge from the tick, one link cycle late. The macro reads at the
  // edge that starts the last link cycle of the quarter cycle, and cap_data takes its output at the
  // next quarter edge: no read data register is needed. A sync can stretch a quarter cycle, so no
  // write follows a read until that edge has been seen.
  logic       tick_seen;
  logic       quarter_edge;
  logic [1:0] since_edge;
  logic       read_next;
  logic       read_now;
  logic       read_held;
  logic       port_free;

  assign quarter_edge = quarter_tick ^ tick_seen;
  assign read_next = request_2 & (since_edge == 2'd1) & ~quarter_edge;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      tick_seen <= 1'b0;
      since_edge <= 2'd3;
      read_now <= 1'b0;
      read_held <= 1'b0;
      port_free <= 1'b0;
    end else begin
      tick_seen <= quarter_tick;
      if (quarter_edge) begin
        since_edge <= 2'd1;
      end else if (since_edge != 2'd3) begin
        since_edge <= since_edge + 2'd1;
      end
      read_now <= read_next;
      read_held <= read_now | (read_held & ~quarter_edge);
      port_free <= ~read_next & ~read_now & ~(read_held & ~quarter_edge);
    end
  end

  // RECORD ASSEMBLY
  // One record is built at a time in the window, which holds a beat in place: the beat of the
  // start symbol, then granules 0 to s-1 of the next beat of that direction, where s is the start
  // granule. Packet byte i is then window byte 4s+1+i, modulo 64. The window then turns by four
  // granules or one a cycle, s granules in all, so that packet byte i is window byte i+1, and is
  // written.

  // One-hot state
  localparam int IDLE = 0;
  localparam int WAIT_OPCODE = 1;
  localparam int WAIT_BEAT = 2;
  localparam int TURN = 3;
  localparam int WRITE = 4;

  logic [4:0]   state;
  logic [4:0]   state_next;
  logic         direction;      // 1 for transmit
  logic [3:0]   turns;          // start granule, then turns left
  logic [8:0]   rows_used;
  logic [511:0] window;
  logic [TX_STAMP_WAIT-1:0] tx_stamp_wait;
  logic [TX_STAMP_WAIT-1:0] tx_stamp_wait_next;

  logic         beat_here;
  logic [1:0]   beat_resolved;
  logic         deciding;
  logic         resolved_any;
  logic         write_ready;    // in WRITE with the stamp loaded
  logic         write_now;
  logic         turn;
  logic         turn_four;
  logic         vacant;
  logic         free;
  logic         take_rx;
  logic         take_tx;
  logic         hold_rx;
  logic         hold_tx;
  logic         fresh;
  logic         fresh_tx;
  logic [3:0]   first;
  logic         prefer_tx;
  logic         pick_tx;
  logic         taken;

  assign beat_here = direction ? tx_stage_valid : rx_valid;
  assign beat_resolved = direction ? tx_resolved : rx_resolved;
  assign deciding = state[WAIT_OPCODE] & beat_here;
  assign resolved_any = (beat_resolved != 2'd0);
  assign write_now = write_ready & port_free;
  assign turn = state[TURN];
  assign turn_four = (turns >= 4'd4);

  // A match is taken when the window is idle, is being written, or has just shown that its late
  // start does not match, and a row is left. Such a window loads a beat on every cycle, so that
  // its clock gates take an early enable of this clock alone. A take while the capture clear lasts
  // leaves nothing behind, since the clear resets the state and the counts.
  assign vacant = state[IDLE] | write_now;
  assign free = ~rows_used[8]
              & (state[IDLE] | (write_now & (rows_used[7:0] != 8'hFF)) | (deciding & ~resolved_any));

  // Transmit first, a match before a late start held for its OpCode, then receive likewise. The
  // window input follows the transmit compare alone, which starts from the stage here; the receive
  // compare, which starts from the far tap, only decides the take.
  assign prefer_tx = tx_match | tx_late;
  assign take_tx = free & tx_match;
  assign hold_tx = free & ~tx_match & tx_late;
  assign take_rx = free & ~prefer_tx & rx_match;
  assign hold_rx = free & ~prefer_tx & ~rx_match & rx_late;
  assign fresh = take_rx | take_tx | hold_rx | hold_tx;
  assign fresh_tx = take_tx | hold_tx;
  assign first = tx_match ? tx_first : rx_first;
  assign taken = take_rx | take_tx | (deciding & resolved_any);

  assign pick_tx = (state[WAIT_BEAT] | (deciding & resolved_any)) ? direction : prefer_tx;

  always_comb begin
    state_next = state;
    if (hold_rx || hold_tx) begin
      state_next = 5'(1 << WAIT_OPCODE);
    end else if (take_rx || take_tx) begin
      state_next = (first > 4'd1) ? 5'(1 << WAIT_BEAT) : (first == 4'd1) ? 5'(1 << TURN) : 5'(1 << WRITE);
    end else if (deciding) begin
      state_next = resolved_any ? 5'(1 << TURN) : 5'(1 << IDLE);
    end else if (state[WAIT_BEAT] && beat_here) begin
      state_next = 5'(1 << TURN);
    end else if (state[TURN] && (turns == 4'd1 || turns == 4'd4)) begin
      state_next = 5'(1 << WRITE);
    end else if (write_now) begin
      state_next = 5'(1 << IDLE);
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset || clear) begin
      state <= 5'(1 << IDLE);
      write_ready <= 1'b0;
      rows_used <= '0;
    end else begin
      state <= state_next;
      write_ready <= state_next[WRITE] & (tx_stamp_wait_next == '0);
      if (write_now) begin
        rows_used <= rows_used + 9'd1;
      end
    end
  end

  // Like the window, these load on every cycle in which a match may be taken, so that the load needs
  // no compare result.
  always_ff @(posedge link_clock) begin
    if (vacant || deciding) begin
      direction <= pick_tx;
    end
    if (turn) begin
      turns <= turn_four ? turns - 4'd4 : turns - 4'd1;
    end else if (deciding && resolved_any) begin
      turns <= beat_resolved[0] ? 4'd14 : 4'd15;
    end else if (vacant || deciding) begin
      turns <= first;
    end
  end

  // WINDOW
  // The second beat fills granules 0 to s-1; the granule before the start is not needed. While the
  // OpCode of a late start is checked every granule loads, either for a new record or for the
  // late start, whose bytes in granules 14 and 15 are kept aside and come back if it matches.
  logic [511:0] window_next;
  logic [511:0] window_turned;
  logic [55:0]  late_bytes;
  logic         late_back;
  logic [15:0]  second_granules;

  assign late_back = deciding & resolved_any;
  assign window_turned = turn_four ? {window[127:0], window[511:128]} : {window[31:0], window[511:32]};
  assign window_next[455:0] = ({456{~turn & ~pick_tx}} & rx_data[455:0])
                            | ({456{~turn & pick_tx}} & tx_stage_data[455:0])
                            | ({456{turn}} & window_turned[455:0]);
  assign window_next[511:456] = ({56{~turn & ~late_back & ~pick_tx}} & rx_data[511:456])
                              | ({56{~turn & ~late_back & pick_tx}} & tx_stage_data[511:456])
                              | ({56{turn}} & window_turned[511:456])
                              | ({56{late_back}} & late_bytes);

  for (genvar g = 0; g < 16; g++) begin : g_second
    if (g < 15) begin : g_below
      assign second_granules[g] = (state[WAIT_BEAT] & beat_here & (turns > 4'(g))) | deciding;
    end else begin : g_top
      assign second_granules[g] = deciding;
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_window
    logic load;

    assign load = vacant | turn | second_granules[g];

    always_ff @(posedge link_clock) begin
      if (load) begin
        window[32*g +: 32] <= window_next[32*g +: 32];
      end
    end
  end

  // A late start taken where another late start was just checked needs its bytes as well; that
  // cycle may load them either way, since a match there takes the old ones into the window.
  always_ff @(posedge link_clock) begin
    if (vacant || deciding) begin
      late_bytes <= window_next[511:456];
    end
  end

  // STAMP
  // The receive tap runs RX_CAP_DELAY cycles behind the port, so its stamp is the bus of STAMP_DELAY
  // cycles before. Bits 59:4 of that are kept in a register that skips the STAMP_DELAY - 1 cycles
  // after each carry out of bits 3:0. A transmit beat is in the stage in its own port cycle; its
  // stamp is taken from the same register TX_STAMP_WAIT cycles later, which gives that cycle. The
  // register needs no reset: it follows the bus from the first cycles after a reset, before any beat.
  logic [55:0] stamp_upper;
  logic [59:0] stamp;

  always_ff @(posedge link_clock) begin
    if (timestamp[3:0] >= 4'(STAMP_DELAY - 1)) begin
      stamp_upper <= timestamp[59:4];
    end
  end

  assign tx_stamp_wait_next = {tx_stamp_wait[TX_STAMP_WAIT-2:0] & {(TX_STAMP_WAIT-1){~fresh}}, fresh_tx};

  always_ff @(posedge link_clock) begin
    if (link_reset || clear) begin
      tx_stamp_wait <= '0;
    end else begin
      tx_stamp_wait <= tx_stamp_wait_next;
    end
  end

  always_ff @(posedge link_clock) begin
    if (vacant || (deciding && !resolved_any) || tx_stamp_wait[TX_STAMP_WAIT-1]) begin
      stamp <= {stamp_upper, timestamp[3:0] - 4'(STAMP_DELAY)};
    end
  end

  // MISSED MATCHES
  // The triggers count the matches of a cycle two cycles later; the take of that cycle is delayed as
  // much. Matches not taken are summed once more and wait in a backlog, because one cycle can bring
  // more than a four-bit increment.
  logic [1:0] taken_late;
  logic [5:0] missed_sum;
  logic [5:0] missed;
  logic [8:0] backlog;
  logic [3:0] missed_out;
  logic [9:0] backlog_sum;

  assign missed_sum = ({2'd0, rx_count[0]} + {2'd0, rx_count[1]}) + ({2'd0, tx_count[0]} + {2'd0, tx_count[1]})
                    - {5'd0, taken_late[1]};
  assign missed_out = (backlog[8:4] != 5'd0) ? 4'd15 : backlog[3:0];
  assign backlog_sum = {1'b0, backlog} + {4'd0, missed} - {6'd0, missed_out};

  always_ff @(posedge link_clock) begin
    if (link_reset || clear) begin
      taken_late <= '0;
      missed <= '0;
      backlog <= '0;
      stat <= '0;
    end else begin
      taken_late <= {taken_late[0], taken};
      missed <= missed_sum;
      backlog <= backlog_sum[9] ? 9'h1FF : backlog_sum[8:0];
      stat[1] <= missed_out;
      stat[0] <= {3'd0, write_now};
    end
  end

  // BUFFER
  logic [7:0]   mem_address;
  logic [511:0] write_data;
  logic [511:0] mem_data;

  assign mem_address = read_now ? address_2[8:1] : rows_used[7:0];
  assign write_data = {direction, window[14:12], stamp, window[455:8]};

  llx_sram_256x128 u_mem_0 (
    .clk        (link_clock),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (mem_address),
    .write_data (write_data[127:0]),
    .read_data  (mem_data[127:0])
  );

  llx_sram_256x128 u_mem_1 (
    .clk        (link_clock),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (mem_address),
    .write_data (write_data[255:128]),
    .read_data  (mem_data[255:128])
  );

  llx_sram_256x128 u_mem_2 (
    .clk        (link_clock),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (mem_address),
    .write_data (write_data[383:256]),
    .read_data  (mem_data[383:256])
  );

  llx_sram_256x128 u_mem_3 (
    .clk        (link_clock),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (mem_address),
    .write_data (write_data[511:384]),
    .read_data  (mem_data[511:384])
  );

  // READ DATA
  // Record bytes past the packet's end read as zero: PktLen, in record bytes 4 and 5, counts
  // 4-byte words up to the ICRC, so the packet has 4 * PktLen + 2 bytes.
  logic [10:0]  packet_words;
  logic [63:0]  keep;
  logic [255:0] read_half;

  assign packet_words = {mem_data[34:32], mem_data[47:40]};

  for (genvar i = 0; i < 64; i++) begin : g_keep
    if (i < 2 || i >= 56) begin : g_always
      assign keep[i] = 1'b1;
    end else begin : g_length
      assign keep[i] = (packet_words > 11'((i - 2) / 4));
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_half
    assign read_half[8*j +: 8] = ({8{~address_2[0] & keep[j]}} & mem_data[8*j +: 8])
                               | ({8{address_2[0] & keep[32+j]}} & mem_data[256+8*j +: 8]);
  end

  always_ff @(posedge quarter_clock) begin
    if (request_2) begin
      cap_data <= read_half;
    end
  end

endmodule
