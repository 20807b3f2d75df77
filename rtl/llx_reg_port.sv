// Register port front end on clk_reg: boundary registers and the handshake with the quarter domain.
module llx_reg_port #(
  parameter int SYNC_STAGES = 2
) (
  input  logic         reg_clock,
  input  logic         reg_reset,

  // HOST SIDE
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,

  // QUARTER SIDE
  output logic         request,         // level, held until the answer or an error
  output logic         request_write,   // held while request is high
  output logic [15:0]  request_addr,
  output logic [31:0]  request_wdata,
  input  logic         answer,          // quarter domain level
  input  logic         answer_error,    // quarter domain, stable while answer is high
  input  logic [31:0]  answer_rdata,
  input  logic         quarter_down     // quarter domain: in reset or just out of it
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   host_req;
  logic   armed;
  logic   answer_seen;
  logic   down_seen;
  logic   host_ack;

  // SYNCHRONIZERS
  llx_sync #(.STAGES(SYNC_STAGES)) u_sync_answer (
    .clk (reg_clock),
    .d   (answer),
    .q   (answer_seen)
  );

  llx_sync #(.STAGES(SYNC_STAGES)) u_sync_down (
    .clk (reg_clock),
    .d   (quarter_down),
    .q   (down_seen)
  );

  // BOUNDARY INPUTS
  // The request flop has no reset, so that the first cycle after a reset shows whether the host
  // still holds a request. The fields are loaded only while idle and out of reset, so that a quarter
  // side still acting on a request that a reset cut off sees them unchanged. A register of the reset
  // stops them, so that they share a clock gate: at the first edge of a reset a request in flight
  // still holds the state out of idle.
  logic capture;
  logic reset_seen;

  always_ff @(posedge reg_clock) begin
    reset_seen <= reg_reset;
  end

  assign capture = (state == IDLE) & ~reset_seen;

  always_ff @(posedge reg_clock) begin
    host_req <= reg_req;
    if (capture) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  always_ff @(posedge reg_clock) begin
    if (reg_reset) begin
      state <= IDLE;
      request <= 1'b0;
      armed <= 1'b0;
      host_ack <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      if (!host_req) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (host_req && (!armed || down_seen)) begin
            host_ack <= 1'b1;
            reg_error <= 1'b1;
            state <= DONE;
          end else if (host_req && !answer_seen) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (down_seen) begin
            request <= 1'b0;
            host_ack <= 1'b1;
            reg_error <= 1'b1;
            state <= DONE;
          end else if (answer_seen) begin
            request <= 1'b0;
            host_ack <= 1'b1;
            reg_error <= answer_error;
            state <= DONE;
          end
        end

        default: begin
          if (!host_req) begin
            host_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge drops with the reset's assertion. A reset pulse shorter than a clk_reg period
  // would otherwise leave it high after the reset has ended.
  assign reg_ack = host_ack & ~reg_reset;

  // READ DATA
  // Sampled only once the synchronized answer is high, when the quarter side holds it stable.
  always_ff @(posedge reg_clock) begin
    if (state == WAIT && !down_seen && answer_seen) begin
      reg_rdata <= answer_rdata;
    end else if (state != DONE) begin
      reg_rdata <= '0;
    end
  end

endmodule
