// Reset synchronizer: asserts at once, releases on the second clock edge.
module llx_reset_sync (
  input  logic clk,
  input  logic reset_n,      // asynchronous, active low
  input  logic scan_mode,
  output logic reset         // synchronous, active high
);

  logic       release_n;
  logic [1:0] stage;

  // Scan mode holds the reset inactive so that shift is never disturbed.
  assign release_n = reset_n | scan_mode;

  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign reset = ~stage[1] & ~scan_mode;

endmodule
