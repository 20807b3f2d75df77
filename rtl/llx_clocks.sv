// Clock roots, dividers, divider sync and reset synchronizers.
module llx_clocks (
  input  logic       clk_link,
  input  logic       clk_reg,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_link_n,
  input  logic       rst_reg_n,
  input  logic       div_sync,
  output logic       link_clock,
  output logic       half_clock,
  output logic       quarter_clock,
  output logic       reg_clock,
  output logic       link_reset,
  output logic       link_port_reset,
  output logic       half_reset,
  output logic       quarter_reset,
  output logic       reg_reset,
  output logic [1:0] link_phase,
  output logic [1:0] div_phase
);

  // SCAN CLOCK SELECT
  logic root_clock;

  llx_clock_mux u_mux_link (
    .clk_func    (clk_link),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (root_clock)
  );

  llx_clock_mux u_mux_reg (
    .clk_func    (clk_reg),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (reg_clock)
  );

  // ROOT CELLS
  // The three trees start at cells placed together on the root net. The link tree has a buffer in place of
  // a gate, because a gate with a constant enable passes no edge in the timer.
  logic half_enable;
  logic quarter_enable;

  llx_clock_buffer u_root_link (
    .clk          (root_clock),
    .buffered_clk (link_clock)
  );

  llx_clock_gate u_gate_half (
    .clk         (root_clock),
    .enable      (half_enable),
    .test_enable (scan_en),
    .gated_clk   (half_clock)
  );

  llx_clock_gate u_gate_quarter (
    .clk         (root_clock),
    .enable      (quarter_enable),
    .test_enable (scan_en),
    .gated_clk   (quarter_clock)
  );

  // DIVIDER SYNC
  logic       sync_port;
  logic [1:0] sync_delay;

  always_ff @(posedge link_clock) begin
    sync_port <= div_sync;
    sync_delay <= {sync_delay[0], sync_port};
  end

  // PHASE COUNTER
  // Set only by the sync, never by the link reset, so that a reset keeps the phase shared with the
  // neighbors. Loading 1 lands just after an edge of both divided clocks, so a sync never shortens a cycle.
  logic [1:0] phase;
  logic [1:0] next_phase;

  assign next_phase = sync_delay[1] ? 2'd1 : phase + 2'd1;

  // The enables look one cycle further ahead, so a sync that is about to load the counter also
  // holds back the edge that the old count would have given.
  always_ff @(posedge link_clock) begin
    phase <= next_phase;
    half_enable <= next_phase[0] & ~sync_delay[0];
    quarter_enable <= (next_phase == 2'd3) & ~sync_delay[0];
    div_phase <= phase;
  end

  assign link_phase = phase;

  // RESET SYNCHRONIZERS
  llx_reset_sync #(.PORT_COPY(1'b1)) u_reset_link (
    .clk        (link_clock),
    .reset_n    (rst_link_n),
    .scan_mode  (scan_mode),
    .reset      (link_reset),
    .port_reset (link_port_reset)
  );

  llx_reset_sync u_reset_half (
    .clk        (half_clock),
    .reset_n    (rst_link_n),
    .scan_mode  (scan_mode),
    .reset      (half_reset),
    .port_reset ()
  );

  llx_reset_sync u_reset_quarter (
    .clk        (quarter_clock),
    .reset_n    (rst_link_n),
    .scan_mode  (scan_mode),
    .reset      (quarter_reset),
    .port_reset ()
  );

  llx_reset_sync u_reset_reg (
    .clk        (reg_clock),
    .reset_n    (rst_reg_n),
    .scan_mode  (scan_mode),
    .reset      (reg_reset),
    .port_reset ()
  );

endmodule
