// Generator port: boundary registers, a second stage beside the transmit buffer and the lane readies.
module llx_gen_if
  import llx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // PORT
  input  logic                 gen_valid,
  input  logic                 gen_word_valid,
  input  logic [2:0]           gen_lane,
  input  logic [1023:0]        gen_data,
  input  logic [3:0]           gen_desc_valid,
  input  logic [63:0]          gen_desc,
  output logic [LANES-1:0]     gen_ready,

  // TO THE TRANSMIT BUFFER
  output logic                 out_valid,
  output logic                 out_word_valid,
  output logic [2:0]           out_lane,
  output logic [1023:0]        out_data,
  output logic [3:0]           out_desc_valid,
  output logic [63:0]          out_desc,
  input  logic [LANES-1:0]     lane_room
);

  // BOUNDARY REGISTERS
  logic           port_valid;
  logic           port_word_valid;
  logic [2:0]     port_lane;
  logic [1023:0]  port_data;
  logic [3:0]     port_desc_valid;
  logic [63:0]    port_desc;
  logic [LANES-1:0] port_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_word_valid <= 1'b0;
      port_desc_valid <= '0;
      port_ready <= '0;
    end else begin
      port_valid <= gen_valid;
      port_word_valid <= gen_valid & gen_word_valid;
      port_desc_valid <= gen_desc_valid & {4{gen_valid}};
      port_ready <= lane_room;
    end
  end

  // The readies drop with the reset's assertion, not at the next half edge, so that no transfer
  // completes while the port is in reset.
  assign gen_ready = port_ready & ~{LANES{rst}};

  always_ff @(posedge clk) begin
    port_lane <= gen_lane;
    port_data <= gen_data;
    port_desc <= gen_desc;
  end

  // SECOND STAGE
  // Placed beside the transmit buffer, so the crossing of the block is half to half. It holds
  // the word and descriptors inverted: the library's registers have an inverting output, so
  // two stages of true copies would cost an inverter per bit and stage.
  logic [1023:0] staged_data_n;
  logic [63:0]   staged_desc_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_word_valid <= 1'b0;
      out_desc_valid <= '0;
    end else begin
      out_valid <= port_valid;
      out_word_valid <= port_word_valid;
      out_desc_valid <= port_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_lane <= port_lane;
    staged_data_n <= ~port_data;
    staged_desc_n <= ~port_desc;
  end

  assign out_data = ~staged_data_n;
  assign out_desc = ~staged_desc_n;

endmodule
