// Pairs the end records of the receive path with the stored packets and forms their descriptors.
module llx_rxbuf_end
  import llx_pkg::*;
#(
  parameter int CRC_SLOTS = 2,
  parameter int DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [CRC_SLOTS:0]            packet_valid,
  input  logic [CRC_SLOTS:0]            packet_dropped,
  input  logic [CRC_SLOTS:0]            packet_cut,
  input  logic [CRC_SLOTS:0]            packet_new_word,
  input  logic [CRC_SLOTS:0][10:0]      packet_granules,
  input  logic [CRC_SLOTS:0][7:0]       packet_entry,
  input  logic [CRC_SLOTS-1:0]          end_valid,
  input  logic [CRC_SLOTS-1:0][2:0]     end_lane,
  input  logic [CRC_SLOTS-1:0][3:0]     end_status,
  input  logic [CRC_SLOTS-1:0][15:0]    end_vcrc,
  output logic [CRC_SLOTS-1:0]          desc_valid,
  output logic [CRC_SLOTS-1:0][7:0]     desc_entry,
  output logic [CRC_SLOTS-1:0][63:0]    desc_data,
  output logic [CRC_SLOTS-1:0][2:0]     desc_lane,
  output logic [3:0][3:0]               stat
);

  localparam int SEGMENTS = CRC_SLOTS + 1;
  localparam int INDEX = $clog2(DEPTH);

  typedef struct packed {
    logic        dropped;
    logic        cut;
    logic        new_word;
    logic [10:0] granules;
    logic [7:0]  entry;
  } packet_t;

  // PACKETS AWAITING THEIR END RECORD
  // End records come in packet order, three or more cycles after the packet's last segment, when
  // the packet is queued here, so the oldest waiting packet is the one that each closes.
  packet_t [DEPTH-1:0]  pending;
  logic [INDEX-1:0]     read_pointer;
  logic [INDEX-1:0]     write_pointer;

  always_ff @(posedge clk) begin
    logic [INDEX-1:0] slot;
    slot = write_pointer;
    for (int k = 0; k < SEGMENTS; k++) begin
      if (packet_valid[k]) begin
        pending[slot] <= '{packet_dropped[k], packet_cut[k], packet_new_word[k],
                           packet_granules[k], packet_entry[k]};
        slot = slot + INDEX'(1);
      end
    end
  end

  // DESCRIPTORS
  logic [23:0] packet_number;

  logic [3:0][3:0]                  counted;
  logic [CRC_SLOTS-1:0]             formed_valid;
  logic [CRC_SLOTS-1:0][7:0]        formed_entry;
  logic [CRC_SLOTS-1:0][63:0]       formed_data;
  logic [CRC_SLOTS-1:0][2:0]        formed_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat <= '0;
      desc_valid <= '0;
    end else begin
      stat <= counted;
      desc_valid <= formed_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_entry <= formed_entry;
    desc_data <= formed_data;
    desc_lane <= formed_lane;
  end

  always_comb begin
    logic [INDEX-1:0] slot;
    logic [23:0]      number;
    slot = read_pointer;
    number = packet_number;
    counted = '0;
    for (int i = 0; i < CRC_SLOTS; i++) begin
      packet_t packet;
      logic [3:0] status;
      logic cut;
      packet = pending[slot];
      status = end_status[i];
      cut = status[2] | packet.cut;
      formed_valid[i] = end_valid[i] & ~packet.dropped;
      formed_entry[i] = packet.entry;
      formed_lane[i] = end_lane[i];
      formed_data[i] = {number, end_vcrc[i], 4'd0, status[3], cut, status[1:0], 1'b0,
                      packet.granules, packet.new_word, end_lane[i]};
      if (end_valid[i]) begin
        slot = slot + INDEX'(1);
      end
      if (formed_valid[i]) begin
        number = number + 24'd1;
        counted[STAT_RX_PACKETS] = counted[STAT_RX_PACKETS] + 4'd1;
        counted[STAT_RX_BAD_ICRC] = counted[STAT_RX_BAD_ICRC] + 4'(!status[0]);
        counted[STAT_RX_BAD_VCRC] = counted[STAT_RX_BAD_VCRC] + 4'(!status[1]);
      end
      // A packet that found no descriptor entry is lost whole and counted as cut.
      if (end_valid[i] & (packet.dropped | cut)) begin
        counted[STAT_RX_CUT] = counted[STAT_RX_CUT] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      packet_number <= '0;
    end else begin
      logic [INDEX-1:0] pushes;
      logic [INDEX-1:0] pops;
      logic [23:0]      numbered;
      pushes = '0;
      pops = '0;
      numbered = '0;
      for (int k = 0; k < SEGMENTS; k++) begin
        pushes = pushes + INDEX'(packet_valid[k]);
      end
      for (int i = 0; i < CRC_SLOTS; i++) begin
        pops = pops + INDEX'(end_valid[i]);
        numbered = numbered + 24'(formed_valid[i]);
      end
      write_pointer <= write_pointer + pushes;
      read_pointer <= read_pointer + pops;
      packet_number <= packet_number + numbered;
    end
  end

endmodule
