// Rotator of sixteen elements: element i of the output is element (i + amount) mod 16 of the input.
module llx_txbuf_rotate #(
  parameter int WIDTH = 32
) (
  input  logic [15:0][WIDTH-1:0] data_in,
  input  logic [3:0]             amount,
  output logic [15:0][WIDTH-1:0] data_out
);

  logic [4:0][15:0][WIDTH-1:0] stage;

  assign stage[0] = data_in;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar i = 0; i < 16; i++) begin : g_element
      assign stage[level+1][i] = amount[level] ? stage[level][(i + (1 << level)) % 16] : stage[level][i];
    end
  end

  assign data_out = stage[4];

endmodule
