// Script engine: entry memory and fetch on the quarter clock, entries applied by link-cycle timestamp.
module llx_script
  import llx_pkg::*;
(
  input  logic                    quarter_clock,
  input  logic                    quarter_reset,
  input  logic                    link_clock,
  input  logic                    link_reset,
  input  logic [63:0]             timestamp,      // runs STAMP_LEAD cycles ahead, see llx_stats

  // PROGRAMMING AND CONTROL (quarter domain)
  input  logic                    prog_write,     // one word of an entry
  input  logic [7:0]              prog_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]            prog_data,      // word in bits 31:0, its index in bits 34:32
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    start,
  input  logic                    stop,
  output logic                    running,
  output logic [7:0]              entry_index,    // link domain
  output logic [15:0]             inject_count,   // link domain

  // INJECTION (link domain)
  output logic                    inject_valid,
  output logic [2:0]              inject_lane,
  output logic [23:0]             inject_packet,
  output logic [11:0]             inject_offset,
  output logic [3:0]              inject_action,
  output logic [31:0]             inject_mask,
  input  logic                    inject_done,
  input  logic                    inject_hit,
  output logic                    inject_pending,

  // CREDIT OVERRIDE (link domain)
  output logic [LANES-1:0]        override_valid,
  output logic [LANES-1:0][11:0]  override_credit
);

  // ENTRY MEMORY
  // One entry per address, 64 bits per macro. Bits 255:144 of an entry are reserved, so the last
  // macro holds no entry bits: its first rows keep words 0 to 4 of the entry being programmed.
  logic [2:0]   word;
  logic [31:0]  word_data;
  logic         fetch;
  logic [7:0]   fetch_address;
  logic         copy_read;
  logic         copy_write;
  logic [1:0]   copy_macro;
  logic [2:0]   copy_word;
  logic [7:0]   copy_entry;
  logic [31:0]  copy_low;
  logic [31:0]  copy_high;
  logic [7:0]   entry_address;
  logic [7:0]   scratch_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_word;         // bit 71, bits 191:144 and the upper half of the last macro are unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign word = prog_data[34:32];
  assign word_data = prog_data[31:0];
  assign entry_address = copy_write ? copy_entry : fetch_address;
  assign scratch_address = copy_read ? {5'd0, copy_word} : {5'd0, word};

  llx_sram_256x64 u_mem_0 (
    .clk        (quarter_clock),
    .enable     (fetch | (copy_write & (copy_macro == 2'd0))),
    .write      (copy_write),
    .address    (entry_address),
    .write_data ({copy_high, copy_low}),
    .read_data  (read_word[63:0])
  );

  llx_sram_256x64 u_mem_1 (
    .clk        (quarter_clock),
    .enable     (fetch | (copy_write & (copy_macro == 2'd1))),
    .write      (copy_write),
    .address    (entry_address),
    .write_data ({copy_high, copy_low}),
    .read_data  (read_word[127:64])
  );

  llx_sram_256x64 u_mem_2 (
    .clk        (quarter_clock),
    .enable     (fetch | (copy_write & (copy_macro == 2'd2))),
    .write      (copy_write),
    .address    (entry_address),
    .write_data ({32'd0, copy_low}),
    .read_data  (read_word[191:128])
  );

  llx_sram_256x64 u_mem_3 (
    .clk        (quarter_clock),
    .enable     (copy_read | (prog_write & (word < 3'd5))),
    .write      (~copy_read),
    .address    (scratch_address),
    .write_data ({32'd0, word_data}),
    .read_data  (read_word[255:192])
  );

  // ENTRY COPY
  // The write of word 7 reads words 0 to 4 back, one a quarter cycle, and writes them to the entry,
  // one macro a quarter cycle. The engine is stopped while it is programmed, and the next register
  // access comes long after the copy ends.
  logic       copying;
  logic [2:0] copy_step;

  assign copy_read = copying & (copy_step < 3'd5);
  assign copy_word = copy_step;

  always_ff @(posedge quarter_clock) begin
    if (quarter_reset) begin
      copying <= 1'b0;
      copy_step <= '0;
      copy_write <= 1'b0;
      copy_macro <= '0;
    end else begin
      if (prog_write && word == 3'd7) begin
        copying <= 1'b1;
        copy_step <= '0;
      end else if (copying) begin
        copy_step <= copy_step + 3'd1;
        if (copy_step == 3'd5) begin
          copying <= 1'b0;
        end
      end
      copy_write <= copying & ((copy_step == 3'd2) | (copy_step == 3'd4) | (copy_step == 3'd5));
      copy_macro <= (copy_step == 3'd2) ? 2'd0 : (copy_step == 3'd4) ? 2'd1 : 2'd2;
    end
  end

  // Word 2k is read at step 2k and lands at step 2k+1; word 2k+1 lands at step 2k+2.
  always_ff @(posedge quarter_clock) begin
    if (prog_write && word == 3'd7) begin
      copy_entry <= prog_entry;
    end
    if (copying && !copy_step[0]) begin
      copy_high <= read_word[223:192];
    end
    if (copying && copy_step[0]) begin
      copy_low <= read_word[223:192];
    end
  end

  // FETCH
  // The macro output holds a fetched entry until the link side takes it; the two toggles agree
  // when it has been taken.
  logic fetch_more;
  logic fetch_toggle;
  logic taken_toggle;    // link domain
  logic ended;           // link domain

  assign fetch = running & fetch_more & (fetch_toggle == taken_toggle);

  always_ff @(posedge quarter_clock) begin
    if (quarter_reset) begin
      running <= 1'b0;
      fetch_more <= 1'b0;
      fetch_address <= '0;
      fetch_toggle <= 1'b0;
    end else if (start || stop) begin
      running <= start;
      fetch_more <= start;
      fetch_address <= '0;
      fetch_toggle <= taken_toggle;
    end else if (ended) begin
      running <= 1'b0;
      fetch_more <= 1'b0;
    end else if (fetch) begin
      fetch_toggle <= ~fetch_toggle;
      fetch_address <= fetch_address + 8'd1;
      fetch_more <= (fetch_address != 8'd255);
    end
  end

  // LINK SIDE
  llx_script_apply u_apply (
    .link_clock      (link_clock),
    .link_reset      (link_reset),
    .timestamp       (timestamp),
    .start           (start),
    .stop            (stop),
    .fetch_toggle    (fetch_toggle),
    .fetched_entry   ({read_word[143:72], read_word[70:0]}),
    .taken_toggle    (taken_toggle),
    .ended           (ended),
    .entry_index     (entry_index),
    .inject_count    (inject_count),
    .inject_valid    (inject_valid),
    .inject_lane     (inject_lane),
    .inject_packet   (inject_packet),
    .inject_offset   (inject_offset),
    .inject_action   (inject_action),
    .inject_mask     (inject_mask),
    .inject_done     (inject_done),
    .inject_hit      (inject_hit),
    .inject_pending  (inject_pending),
    .override_valid  (override_valid),
    .override_credit (override_credit)
  );

endmodule
