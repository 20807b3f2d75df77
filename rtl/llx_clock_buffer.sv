// Clock buffer of the kit at the root of an ungated tree.
module llx_clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  BUFx4_ASAP7_75t_L u_cell (
    .A (clk),
    .Y (buffered_clk)
  );

endmodule
