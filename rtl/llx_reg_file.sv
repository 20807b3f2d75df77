// Control and status registers on the quarter clock, and the quarter side of the register handshake.
module llx_reg_file
  import llx_pkg::*;
#(
  parameter int SYNC_STAGES = 2
) (
  input  logic                     quarter_clock,
  input  logic                     quarter_reset,

  // HANDSHAKE
  input  logic                     request,          // clk_reg level
  input  logic                     request_write,    // clk_reg, stable while request is high
  input  logic [15:0]              request_addr,
  input  logic [31:0]              request_wdata,
  output logic                     answer,
  output logic                     answer_error,
  output logic [31:0]              answer_rdata,
  output logic                     quarter_down,

  // CONFIGURATION
  input  logic [3:0]               crc_slots,
  output logic                     cfg_rx_enable,
  output logic                     cfg_tx_enable,
  output logic [15:0]              cfg_fc_refresh,
  output logic [12:0]              cfg_rx_max_bytes,
  output logic [11:0]              cfg_rx_flush,
  output logic [LANES-1:0][7:0]    cfg_rx_region_base,
  output logic [LANES-1:0][8:0]    cfg_rx_region_rows,
  output logic [LANES-1:0][7:0]    cfg_tx_region_base,
  output logic [LANES-1:0][8:0]    cfg_tx_region_rows,
  output logic [LANES-1:0][7:0]    cfg_rx_desc_base,
  output logic [LANES-1:0][8:0]    cfg_rx_desc_size,
  output logic [LANES-1:0][7:0]    cfg_tx_desc_base,
  output logic [LANES-1:0][8:0]    cfg_tx_desc_size,
  output logic [LANES-1:0]         tx_region_written,
  output logic [31:0]              cfg_cap_control,
  output logic                     cap_clear,

  // SCRIPT ENGINES
  output logic [1:0]               script_prog_write,
  output logic [7:0]               script_prog_entry,
  output logic [255:0]             script_prog_data,
  output logic [1:0]               script_start,
  output logic [1:0]               script_stop,
  input  logic [1:0]               script_running,
  input  logic [1:0][7:0]          script_entry_index,   // link domain
  input  logic [1:0][15:0]         script_inject_count,  // link domain

  // LINK DOMAIN STATUS
  input  logic [LANES-1:0][11:0]   rx_credit,
  input  logic [LANES-1:0][11:0]   rx_abr,
  input  logic [LANES-1:0][11:0]   tx_credit,
  input  logic [LANES-1:0][11:0]   tx_fctbs,
  output logic                     count_reading,
  output logic [3:0]               count_select,
  input  logic [31:0]              count_value,
  input  logic [63:0]              timestamp
);

  localparam logic [2:0] DOWN_CYCLES = 3'd6;

  // RESET SEEN BY THE FRONT END
  // The front end samples quarter_down on clk_reg, which is slower than a short quarter reset, so the
  // flag is held for DOWN_CYCLES quarter cycles after the reset ends. Requests are not accepted while it
  // is high, and only after the request has been seen low since.
  logic [2:0] down_count;

  always_ff @(posedge quarter_clock) begin
    if (quarter_reset) begin
      down_count <= DOWN_CYCLES;
      quarter_down <= 1'b1;
    end else begin
      if (down_count != 3'd0) begin
        down_count <= down_count - 3'd1;
      end
      quarter_down <= (down_count != 3'd0);
    end
  end

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    RESPOND,
    HOLD
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        armed;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  llx_sync #(.STAGES(SYNC_STAGES)) u_sync_request (
    .clk (quarter_clock),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge quarter_clock) begin
    if (quarter_reset || quarter_down) begin
      state <= IDLE;
      armed <= 1'b0;
      answer <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_seen && armed) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= RESPOND;
        end

        RESPOND: begin
          answer <= 1'b1;
          state <= HOLD;
        end

        default: begin
          if (!request_seen) begin
            answer <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Fields from clk_reg are held by the handshake and sampled only on the edge that accepts the
  // synchronized request.
  always_ff @(posedge quarter_clock) begin
    if (state == IDLE && request_seen && armed) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // ADDRESS DECODE
  logic       engine;
  logic [2:0] lane;
  logic       hit;
  logic       writable;
  logic       readable;
  logic       in_range;
  logic       link_source;
  logic [8:0] size_field;

  assign engine = access_addr[5];
  assign lane = access_addr[4:2];
  assign size_field = access_wdata[16:8];

  always_comb begin
    hit = 1'b0;
    writable = 1'b0;
    readable = 1'b1;
    in_range = 1'b1;
    link_source = 1'b0;

    if (access_addr[1:0] == 2'd0) begin
      case (access_addr[15:5])
        11'h000: begin
          case (access_addr[4:2])
            3'd0: begin
              hit = 1'b1;
            end
            3'd1: begin
              hit = 1'b1;
            end
            3'd2: begin
              hit = 1'b1;
              writable = 1'b1;
            end
            3'd3: begin
              hit = 1'b1;
              link_source = 1'b1;
            end
            3'd4: begin
              hit = 1'b1;
            end
            3'd5: begin
              hit = 1'b1;
              writable = 1'b1;
              in_range = (access_wdata[15:6] != 10'd0);
            end
            default: begin
              hit = 1'b1;
              writable = 1'b1;
            end
          endcase
        end

        11'h001, 11'h002, 11'h003, 11'h004: begin
          hit = 1'b1;
          writable = 1'b1;
          in_range = (size_field != 9'd0) && (size_field <= 9'd256);
        end

        11'h005, 11'h006: begin
          hit = 1'b1;
          link_source = 1'b1;
        end

        11'h008: begin
          hit = 1'b1;
          link_source = 1'b1;
        end

        11'h009: begin
          hit = (access_addr[4:2] <= 3'd5);
          link_source = 1'b1;
        end

        11'h010: begin
          hit = (access_addr[4:2] == 3'd0);
          writable = 1'b1;
        end

        11'h018: begin
          case (access_addr[4:2])
            3'd0: begin
              hit = 1'b1;
              writable = 1'b1;
            end
            3'd1: begin
              hit = 1'b1;
              link_source = 1'b1;
            end
            3'd2: begin
              hit = 1'b1;
              writable = 1'b1;
              in_range = ~script_running[0];
            end
            3'd3: begin
              hit = 1'b1;
              writable = 1'b1;
              readable = 1'b0;
              in_range = ~script_running[0];
            end
            default: begin
            end
          endcase
        end

        11'h019: begin
          case (access_addr[4:2])
            3'd0: begin
              hit = 1'b1;
              writable = 1'b1;
            end
            3'd1: begin
              hit = 1'b1;
              link_source = 1'b1;
            end
            3'd2: begin
              hit = 1'b1;
              writable = 1'b1;
              in_range = ~script_running[1];
            end
            3'd3: begin
              hit = 1'b1;
              writable = 1'b1;
              readable = 1'b0;
              in_range = ~script_running[1];
            end
            default: begin
            end
          endcase
        end

        default: begin
        end
      endcase
    end
  end

  logic access_ok;
  logic access_error;
  logic write_now;

  assign access_ok = hit && (access_write ? (writable && in_range) : readable);
  assign write_now = (state == DECODE) && access_write && access_ok;

  // The outcome is fixed at DECODE, because a script may end before RESPOND.
  always_ff @(posedge quarter_clock) begin
    if (state == DECODE) begin
      access_error <= ~access_ok;
    end
  end

  // CONTROL REGISTERS
  // The reset values are loaded one quarter cycle after the reset, from a register of it. A load that
  // the reset input reached directly would keep a multiplexer on every bit, since that input is timed
  // as an exception; this way the loads share clock gates with the writes, and the data inputs are
  // shared by all the registers of a kind.
  logic                   reset_load;
  logic [10:0]            next_script_addr;
  logic [LANES-1:0][16:0] rx_region;
  logic [LANES-1:0][16:0] tx_region;
  logic [LANES-1:0][16:0] rx_desc_region;
  logic [LANES-1:0][16:0] tx_desc_region;
  logic [1:0]             script_control;
  logic [1:0][10:0]       script_addr;

  always_ff @(posedge quarter_clock) begin
    reset_load <= quarter_reset;
  end

  always_ff @(posedge quarter_clock) begin
    if (reset_load) begin
      cfg_rx_enable <= 1'b1;
      cfg_tx_enable <= 1'b1;
      cfg_fc_refresh <= 16'h0400;
      cfg_rx_max_bytes <= 13'h101A;
      cfg_rx_flush <= 12'h040;
      for (int v = 0; v < LANES; v++) begin
        rx_region[v] <= {9'd32, 8'(32 * v)};
        tx_region[v] <= {9'd32, 8'(32 * v)};
        rx_desc_region[v] <= {9'd32, 8'(32 * v)};
        tx_desc_region[v] <= {9'd32, 8'(32 * v)};
      end
      cfg_cap_control <= '0;
      script_control <= '0;
      script_addr <= '0;
    end else if (write_now) begin
      case (access_addr[15:5])
        11'h000: begin
          case (access_addr[4:2])
            3'd2: begin
              cfg_rx_enable <= access_wdata[0];
              cfg_tx_enable <= access_wdata[1];
            end
            3'd5: begin
              cfg_fc_refresh <= access_wdata[15:0];
            end
            3'd6: begin
              cfg_rx_max_bytes <= access_wdata[12:0];
            end
            3'd7: begin
              cfg_rx_flush <= access_wdata[11:0];
            end
            default: begin
            end
          endcase
        end
        11'h001: begin
          rx_region[lane] <= access_wdata[16:0];
        end
        11'h002: begin
          tx_region[lane] <= access_wdata[16:0];
        end
        11'h003: begin
          rx_desc_region[lane] <= access_wdata[16:0];
        end
        11'h004: begin
          tx_desc_region[lane] <= access_wdata[16:0];
        end
        11'h010: begin
          cfg_cap_control <= access_wdata;
        end
        11'h018, 11'h019: begin
          case (access_addr[4:2])
            3'd0: begin
              script_control[engine] <= access_wdata[0];
            end
            3'd2: begin
              script_addr[engine] <= access_wdata[10:0];
            end
            3'd3: begin
              script_addr[engine] <= next_script_addr;
            end
            default: begin
            end
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // SCRIPT_ADDR counts words first, then entries.
  always_comb begin
    next_script_addr = script_addr[engine];
    if (script_addr[engine][10:8] == 3'd7) begin
      next_script_addr[10:8] = 3'd0;
      next_script_addr[7:0] = script_addr[engine][7:0] + 8'd1;
    end else begin
      next_script_addr[10:8] = script_addr[engine][10:8] + 3'd1;
    end
  end

  for (genvar v = 0; v < LANES; v++) begin : g_region
    assign cfg_rx_region_base[v] = rx_region[v][7:0];
    assign cfg_rx_region_rows[v] = rx_region[v][16:8];
    assign cfg_tx_region_base[v] = tx_region[v][7:0];
    assign cfg_tx_region_rows[v] = tx_region[v][16:8];
    assign cfg_rx_desc_base[v] = rx_desc_region[v][7:0];
    assign cfg_rx_desc_size[v] = rx_desc_region[v][16:8];
    assign cfg_tx_desc_base[v] = tx_desc_region[v][7:0];
    assign cfg_tx_desc_size[v] = tx_desc_region[v][16:8];
  end

  // SCRIPT PROGRAMMING
  // Each write of SCRIPT_DATA goes to the engine as one word with its index; the engine keeps the
  // words and writes the entry on word 7. The word stays in the access register until the next access.
  logic       data_write;
  logic [2:0] prog_word;

  assign data_write = write_now && (access_addr[15:6] == 10'h00C) && (access_addr[4:2] == 3'd3);

  always_ff @(posedge quarter_clock) begin
    if (data_write) begin
      script_prog_entry <= script_addr[engine][7:0];
      prog_word <= script_addr[engine][10:8];
    end
  end

  assign script_prog_data = {221'd0, prog_word, access_wdata};

  // PULSES
  // Each lasts one quarter cycle, from the write to the end of the answer.
  logic control_write;
  logic capture_write;

  assign control_write = write_now && (access_addr[15:6] == 10'h00C) && (access_addr[4:2] == 3'd0);
  assign capture_write = write_now && (access_addr[15:5] == 11'h010);

  always_ff @(posedge quarter_clock) begin
    if (quarter_reset) begin
      script_prog_write <= '0;
      script_start <= '0;
      script_stop <= '0;
      cap_clear <= 1'b0;
    end else begin
      script_prog_write <= '0;
      script_start <= '0;
      script_stop <= '0;
      cap_clear <= capture_write & access_wdata[0];
      if (data_write) begin
        script_prog_write[engine] <= 1'b1;
      end
      if (control_write) begin
        script_start[engine] <= access_wdata[0];
        script_stop[engine] <= ~access_wdata[0];
      end
    end
  end

  // TRANSMIT REGIONS WRITTEN
  // A lane's flag is set in the quarter cycle in which its new TX_REGION or TX_DESC_REGION shows,
  // so that the transmit buffer starts the lane empty in the new regions.
  always_ff @(posedge quarter_clock) begin
    for (int v = 0; v < LANES; v++) begin
      if (quarter_reset) begin
        tx_region_written[v] <= 1'b0;
      end else begin
        tx_region_written[v] <= write_now && (access_addr[15:5] == 11'h002 || access_addr[15:5] == 11'h004)
                                && lane == 3'(v);
      end
    end
  end

  // LINK DOMAIN READS
  // Link registers reach the quarter register through one mux level per group, a timed path of one
  // link period. TIMESTAMP_LOW takes both halves on the same edge.
  logic [31:0] link_value;
  logic [31:0] timestamp_high;
  logic [31:0] link_mux;

  assign count_reading = (state == DECODE);
  assign count_select = access_addr[5:2];

  always_comb begin
    case (access_addr[11:5])
      7'h05: begin
        link_mux = {4'd0, rx_abr[lane], 4'd0, rx_credit[lane]};
      end
      7'h06: begin
        link_mux = {4'd0, tx_fctbs[lane], 4'd0, tx_credit[lane]};
      end
      7'h08, 7'h09: begin
        link_mux = count_value;
      end
      7'h18, 7'h19: begin
        link_mux = {script_inject_count[engine], script_entry_index[engine], 7'd0, script_running[engine]};
      end
      default: begin
        link_mux = timestamp[31:0];
      end
    endcase
  end

  always_ff @(posedge quarter_clock) begin
    if (state == DECODE) begin
      link_value <= link_mux;
    end
  end

  always_ff @(posedge quarter_clock) begin
    if (reset_load) begin
      timestamp_high <= '0;
    end else if (state == DECODE && !access_write && access_addr == REG_TIMESTAMP_LOW) begin
      timestamp_high <= timestamp[63:32];
    end
  end

  // QUARTER DOMAIN READS
  logic [31:0] local_value;

  always_comb begin
    local_value = '0;
    case (access_addr[15:5])
      11'h000: begin
        case (access_addr[4:2])
          3'd0: begin
            local_value = BLOCK_ID;
          end
          3'd1: begin
            local_value = {24'd0, 4'(LANES), crc_slots};
          end
          3'd2: begin
            local_value = {30'd0, cfg_tx_enable, cfg_rx_enable};
          end
          3'd4: begin
            local_value = timestamp_high;
          end
          3'd5: begin
            local_value = {16'd0, cfg_fc_refresh};
          end
          3'd6: begin
            local_value = {19'd0, cfg_rx_max_bytes};
          end
          3'd7: begin
            local_value = {20'd0, cfg_rx_flush};
          end
          default: begin
          end
        endcase
      end
      11'h001: begin
        local_value = {15'd0, rx_region[lane]};
      end
      11'h002: begin
        local_value = {15'd0, tx_region[lane]};
      end
      11'h003: begin
        local_value = {15'd0, rx_desc_region[lane]};
      end
      11'h004: begin
        local_value = {15'd0, tx_desc_region[lane]};
      end
      11'h010: begin
        local_value = cfg_cap_control;
      end
      default: begin
        if (access_addr[3]) begin
          local_value = {21'd0, script_addr[engine]};
        end else begin
          local_value = {31'd0, script_control[engine]};
        end
      end
    endcase
  end

  // ANSWER
  // The read data needs no register of its own: every source is a register that changes only by an
  // access, and the access registers and link_value hold still from DECODE until the next access.
  always_ff @(posedge quarter_clock) begin
    if (state == RESPOND) begin
      answer_error <= access_error;
    end
  end

  assign answer_rdata = (access_error || access_write) ? 32'd0 : link_source ? link_value : local_value;

endmodule
