// Constant functions of the ICRC, VCRC and LPCRC logic.
package llx_crc_pkg;

  import llx_pkg::*;

  // LATENCY
  localparam int CRC_LATENCY = 4;  // beat in the engine inputs to its slot outputs, link cycles

  // Row i of a matrix holds the input bits that are XORed into output bit i.
  typedef logic [31:0][31:0] crc_matrix_t;

  // BIT ORDER
  function automatic logic [31:0] reflect(logic [31:0] value, int width);
    logic [31:0] result;
    result = '0;
    for (int i = 0; i < width; i++) begin
      result[width-1-i] = value[i];
    end
    return result;
  endfunction

  localparam int ICRC_WIDTH = 32;
  localparam int VCRC_WIDTH = 16;
  localparam logic [31:0] ICRC_REFLECTED = reflect(ICRC_POLY, ICRC_WIDTH);
  localparam logic [31:0] VCRC_REFLECTED = reflect({16'h0000, VCRC_POLY}, VCRC_WIDTH);

  // ZERO-BIT SHIFT
  // The register is kept reflected, as in a bytewise software CRC: a data byte is XORed
  // into bits 7:0 and bit 0 is shifted out first. A negative count undoes the shift,
  // which is possible because every polynomial here has its x^0 term.
  function automatic logic [31:0] crc_shift(logic [31:0] state, logic [31:0] poly, int width, int bits);
    logic [31:0] value;
    logic [31:0] mask;
    logic carry;
    value = state;
    mask = 32'hFFFFFFFF >> (32 - width);
    for (int i = 0; i < bits; i++) begin
      carry = value[0];
      value = value >> 1;
      if (carry) begin
        value = value ^ poly;
      end
    end
    for (int i = 0; i < -bits; i++) begin
      carry = value[width-1];
      if (carry) begin
        value = value ^ poly;
      end
      value = ((value << 1) | 32'(carry)) & mask;
    end
    return value;
  endfunction

  // MATRICES
  function automatic crc_matrix_t shift_matrix(logic [31:0] poly, int width, int bits);
    crc_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int j = 0; j < width; j++) begin
      column = crc_shift(32'h1 << j, poly, width, bits);
      for (int i = 0; i < width; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  // Contribution of a 4-byte word (first byte in bits 7:0) to the register at a point
  // that lies `distance` bytes after the start of the word's last byte.
  function automatic crc_matrix_t word_matrix(logic [31:0] poly, int width, int distance);
    crc_matrix_t matrix;
    logic [31:0] column;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_shift(32'h1 << (j % 8), poly, width, 8 * (distance + 3 - j / 8));
      for (int i = 0; i < width; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] crc_apply(crc_matrix_t matrix, logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(matrix[i] & value);
    end
    return result;
  endfunction

  // BEAT REFERENCE POINT
  // The engine keeps every beat's terms at the point after byte 60, where a packet whose
  // ICRC end is granule 15 ends. The 64-byte update is unchanged by that choice, and an
  // ICRC end in granule g then lies exactly 15 - g granules before the reference.
  function automatic crc_matrix_t granule_matrix(logic [31:0] poly, int width, int granule);
    return word_matrix(poly, width, 58 - 4 * granule);
  endfunction

  // Start value of a packet whose SDP is in the granule, seen at the reference point.
  function automatic logic [31:0] granule_start(logic [31:0] poly, int width, int granule);
    return crc_shift(32'hFFFFFFFF >> (32 - width), poly, width, 8 * (60 - 4 * granule));
  endfunction

  function automatic crc_matrix_t beat_matrix(logic [31:0] poly, int width);
    return shift_matrix(poly, width, 8 * BEAT_BYTES);
  endfunction

  // Undoes the shift over the given number of granules.
  function automatic crc_matrix_t unshift_matrix(logic [31:0] poly, int width, int granules);
    return shift_matrix(poly, width, -32 * granules);
  endfunction

  // Finish over four bytes that end just before the result.
  function automatic crc_matrix_t last_word_matrix(logic [31:0] poly, int width);
    return word_matrix(poly, width, 1);
  endfunction

endpackage
