// VCRC of a data packet from the register after its last ICRC-covered byte.
module llx_vcrc_finish
  import llx_crc_pkg::*;
(
  input  logic [15:0] vcrc_state,
  input  logic [31:0] icrc_bytes,
  output logic [15:0] vcrc_bytes
);

  localparam crc_matrix_t STATE_MATRIX = shift_matrix(VCRC_REFLECTED, VCRC_WIDTH, 32);
  localparam crc_matrix_t DATA_MATRIX = last_word_matrix(VCRC_REFLECTED, VCRC_WIDTH);

  logic [15:0] register;

  assign register = 16'(crc_apply(STATE_MATRIX, 32'(vcrc_state)) ^ crc_apply(DATA_MATRIX, icrc_bytes));
  assign vcrc_bytes = ~register;

endmodule
