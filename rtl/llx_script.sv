// Script engine: entry memory and prefetch on the quarter clock, entries applied by link-cycle timestamp.
module llx_script
  import llx_pkg::*;
(
  input  logic                    quarter_clock,
  input  logic                    quarter_reset,
  input  logic                    link_clock,
  input  logic                    link_reset,
  input  logic [63:0]             timestamp,

  // PROGRAMMING AND CONTROL (quarter domain)
  input  logic                    prog_write,
  input  logic [7:0]              prog_entry,
  input  logic [255:0]            prog_data,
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

  // CREDIT OVERRIDE (link domain)
  output logic [LANES-1:0]        override_valid,
  output logic [LANES-1:0][11:0]  override_credit
);

  // ENTRY MEMORY
  // One entry per address, 64 bits per macro. Bits 255:144 are reserved, so the last macro is only
  // written.
  logic         fetch;
  logic [7:0]   fetch_address;
  logic [7:0]   mem_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] read_word;         // bit 71 and bits 191:144 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  assign mem_address = prog_write ? prog_entry : fetch_address;

  llx_sram_256x64 u_mem_0 (
    .clk        (quarter_clock),
    .enable     (prog_write | fetch),
    .write      (prog_write),
    .address    (mem_address),
    .write_data (prog_data[63:0]),
    .read_data  (read_word[63:0])
  );

  llx_sram_256x64 u_mem_1 (
    .clk        (quarter_clock),
    .enable     (prog_write | fetch),
    .write      (prog_write),
    .address    (mem_address),
    .write_data (prog_data[127:64]),
    .read_data  (read_word[127:64])
  );

  llx_sram_256x64 u_mem_2 (
    .clk        (quarter_clock),
    .enable     (prog_write | fetch),
    .write      (prog_write),
    .address    (mem_address),
    .write_data (prog_data[191:128]),
    .read_data  (read_word[191:128])
  );

  /* verilator lint_off PINCONNECTEMPTY */
  llx_sram_256x64 u_mem_3 (
    .clk        (quarter_clock),
    .enable     (prog_write),
    .write      (prog_write),
    .address    (mem_address),
    .write_data (prog_data[255:192]),
    .read_data  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PREFETCH
  // The macro output holds a fetched entry until the slot is free, then moves into the slot, which
  // the link side takes. The slot is free when the two toggles agree.
  logic         fetch_more;
  logic         held;
  logic [7:0]   held_index;
  logic         slot_toggle;
  logic         taken_toggle;    // link domain
  logic         ended;           // link domain
  logic         slot_free;
  logic         move;
  logic [142:0] slot_entry;
  logic [7:0]   slot_index;

  assign slot_free = (slot_toggle == taken_toggle);
  assign move = running & held & slot_free;
  assign fetch = running & fetch_more & (~held | move);

  always_ff @(posedge quarter_clock) begin
    if (quarter_reset) begin
      running <= 1'b0;
      fetch_more <= 1'b0;
      fetch_address <= '0;
      held <= 1'b0;
      slot_toggle <= 1'b0;
    end else if (start || stop) begin
      running <= start;
      fetch_more <= start;
      fetch_address <= '0;
      held <= 1'b0;
      slot_toggle <= taken_toggle;
    end else if (ended) begin
      running <= 1'b0;
      fetch_more <= 1'b0;
      held <= 1'b0;
    end else begin
      if (move) begin
        slot_toggle <= ~slot_toggle;
      end
      if (fetch) begin
        held <= 1'b1;
        fetch_address <= fetch_address + 8'd1;
        fetch_more <= (fetch_address != 8'd255);
      end else if (move) begin
        held <= 1'b0;
      end
    end
  end

  // Slot fields are data: the toggles say when they are valid.
  always_ff @(posedge quarter_clock) begin
    if (fetch) begin
      held_index <= fetch_address;
    end
    if (move) begin
      slot_entry <= {read_word[143:72], read_word[70:0]};
      slot_index <= held_index;
    end
  end

  // LINK SIDE
  llx_script_apply u_apply (
    .link_clock      (link_clock),
    .link_reset      (link_reset),
    .timestamp       (timestamp),
    .start           (start),
    .stop            (stop),
    .slot_toggle     (slot_toggle),
    .slot_entry      (slot_entry),
    .slot_index      (slot_index),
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
    .override_valid  (override_valid),
    .override_credit (override_credit)
  );

endmodule
