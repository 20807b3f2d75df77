// Granule rotation of one receive segment: output granule q is input granule (q + amount) mod 16.
module llx_rxbuf_rotate (
  input  logic [511:0] data,
  input  logic [3:0]   amount,
  output logic [511:0] rotated
);

  logic [4:0][15:0][31:0] stage;

  assign stage[0] = data;

  // One binary step per amount bit
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_step
    for (genvar q = 0; q < 16; q++) begin : g_granule
      assign stage[bit_index+1][q] = amount[bit_index] ? stage[bit_index][(q + (1 << bit_index)) % 16]
                                                        : stage[bit_index][q];
    end
  end

  assign rotated = stage[4];

endmodule
