// Reset synchronizer: asserts at once, releases on the second clock edge.
module llx_reset_sync #(
  parameter bit PORT_COPY = 1'b0   // a stage of its own for port_reset
) (
  input  logic clk,
  input  logic reset_n,      // asynchronous, active low
  input  logic scan_mode,
  output logic reset,        // synchronous, active high
  output logic port_reset    // the same, for the port outputs alone
);

  localparam int STAGES = PORT_COPY ? 3 : 2;

  logic              release_n;
  logic [STAGES-1:0] stage;

  // Scan mode holds the reset inactive so that shift is never disturbed.
  assign release_n = reset_n | scan_mode;

  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      stage <= '0;
    end else begin
      stage <= STAGES'({stage[STAGES-2:0], 1'b1});
    end
  end

  assign reset = ~stage[1] & ~scan_mode;

  // Stage 2 follows stage 1 and drives only the gates on the port outputs, so that the domain's
  // reset tree is not on their path. It is not fed from stage 0, whose output may still be
  // settling. The port outputs are released a cycle after the domain, before any beat is due.
  if (PORT_COPY) begin : g_port_copy
    assign port_reset = ~stage[STAGES-1] & ~scan_mode;
  end else begin : g_no_copy
    assign port_reset = reset;
  end

endmodule
