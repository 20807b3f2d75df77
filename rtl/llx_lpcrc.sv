// LPCRC of the four bytes of a flow control packet.
module llx_lpcrc
  import llx_crc_pkg::*;
(
  input  logic [31:0] fc_bytes,
  output logic [15:0] lpcrc_bytes
);

  localparam logic [31:0] START = crc_shift(32'h0000FFFF, VCRC_REFLECTED, VCRC_WIDTH, 32);
  localparam crc_matrix_t DATA_MATRIX = last_word_matrix(VCRC_REFLECTED, VCRC_WIDTH);

  logic [15:0] register;

  assign register = 16'(START ^ crc_apply(DATA_MATRIX, fc_bytes));
  assign lpcrc_bytes = ~register;

endmodule
