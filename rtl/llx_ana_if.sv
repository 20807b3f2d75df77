// Analyzer port boundary registers on clk_half.
module llx_ana_if (
  input  logic           clk,
  input  logic           rst,
  input  logic           in_valid,
  output logic           in_ready,
  input  logic           in_word_valid,
  input  logic [2:0]     in_lane,
  input  logic [1023:0]  in_data,
  input  logic [3:0]     in_desc_valid,
  input  logic [255:0]   in_desc,
  output logic           ana_valid,
  output logic           ana_word_valid,
  output logic [2:0]     ana_lane,
  output logic [1023:0]  ana_data,
  output logic [3:0]     ana_desc_valid,
  output logic [255:0]   ana_desc,
  input  logic           ana_ready
);

  // The boundary registers take a new transfer when empty or when the analyzer takes theirs,
  // so ana_ready reaches their load enable and the ready of the stage behind them.
  logic held_valid;

  assign in_ready = ~held_valid | ana_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (in_ready) begin
      held_valid <= in_valid;
    end
  end

  // The port valid drops with the reset's assertion, not at the next half edge, so that no
  // transfer completes while the port is in reset.
  assign ana_valid = held_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ana_word_valid <= 1'b0;
      ana_desc_valid <= '0;
    end else if (in_ready & in_valid) begin
      ana_word_valid <= in_word_valid;
      ana_desc_valid <= in_desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready & in_valid) begin
      ana_lane <= in_lane;
      ana_data <= in_data;
      ana_desc <= in_desc;
    end
  end

endmodule
