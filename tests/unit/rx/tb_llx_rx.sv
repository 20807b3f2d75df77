// Unit testbench of the receive path: drives a stimulus file and logs every output.
module tb_llx_rx;

  import llx_pkg::*;

  parameter int CRC_SLOTS = 2;

  localparam int SEGMENTS = CRC_SLOTS + 1;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int DRAIN = 64;

  // DESIGN UNDER TEST
  logic                          clk;
  logic                          rst;
  logic                          pcs_rx_valid;
  logic [511:0]                  pcs_rx_data;
  logic [63:0]                   pcs_rx_ctrl;
  logic                          cfg_rx_enable;
  logic [12:0]                   cfg_rx_max_bytes;
  logic                          beat_valid;
  logic [511:0]                  beat_data;
  logic [SEGMENTS-1:0]           seg_valid;
  logic [SEGMENTS-1:0][2:0]      seg_lane;
  logic [SEGMENTS-1:0][3:0]      seg_first;
  logic [SEGMENTS-1:0][3:0]      seg_last;
  logic [SEGMENTS-1:0]           seg_sop;
  logic [SEGMENTS-1:0]           seg_eop;
  logic [SEGMENTS-1:0]           seg_empty;
  logic [CRC_SLOTS-1:0]          end_valid;
  logic [CRC_SLOTS-1:0][2:0]     end_lane;
  logic [CRC_SLOTS-1:0][3:0]     end_status;
  logic [CRC_SLOTS-1:0][15:0]    end_vcrc;
  logic [CRC_SLOTS-1:0][10:0]    end_granules;
  logic [LANES-1:0][9:0]         free_blocks;
  logic [LANES-1:0][8:0]         free_desc;
  logic [LANES-1:0]              override_valid;
  logic [LANES-1:0][11:0]        override_credit;
  logic [LANES-1:0][11:0]        our_fccl;
  logic [LANES-1:0][11:0]        rx_credit;
  logic [LANES-1:0][11:0]        rx_abr;
  logic [LANES-1:0][11:0]        dev_fccl;
  logic [LANES-1:0]              dev_fccl_valid;
  logic                          cap_valid;
  logic [511:0]                  cap_data;
  logic [15:0]                   cap_start;
  logic [3:0][3:0]               stat;

  llx_rx_path #(.CRC_SLOTS(CRC_SLOTS)) dut (
    .clk             (clk),
    .rst             (rst),
    .pcs_rx_valid    (pcs_rx_valid),
    .pcs_rx_data     (pcs_rx_data),
    .pcs_rx_ctrl     (pcs_rx_ctrl),
    .cfg_rx_enable   (cfg_rx_enable),
    .cfg_rx_max_bytes(cfg_rx_max_bytes),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .seg_valid       (seg_valid),
    .seg_lane        (seg_lane),
    .seg_first       (seg_first),
    .seg_last        (seg_last),
    .seg_sop         (seg_sop),
    .seg_eop         (seg_eop),
    .seg_empty       (seg_empty),
    .end_valid       (end_valid),
    .end_lane        (end_lane),
    .end_status      (end_status),
    .end_vcrc        (end_vcrc),
    .end_granules    (end_granules),
    .free_blocks     (free_blocks),
    .free_desc       (free_desc),
    .override_valid  (override_valid),
    .override_credit (override_credit),
    .our_fccl        (our_fccl),
    .rx_credit       (rx_credit),
    .rx_abr          (rx_abr),
    .dev_fccl        (dev_fccl),
    .dev_fccl_valid  (dev_fccl_valid),
    .cap_valid       (cap_valid),
    .cap_data        (cap_data),
    .cap_start       (cap_start),
    .stat            (stat)
  );

  // STIMULUS
  // One line per cycle: enable, valid, ctrl, data. The setup file holds the length
  // limit, the cycle count and the free space of every lane.
  logic [577:0] stimulus [MAX_CYCLES];
  logic [31:0]  setup [32];
  int           cycles;
  string        case_dir;
  int           log;
  int           failures;
  logic         enable_next;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CAPTURE TAP CHECK
  // cap_* in a cycle carries the beat that was in the input register two cycles earlier.
  logic [1:0]          history_valid;
  logic [1:0][511:0]   history_data;
  logic [1:0][63:0]    history_ctrl;

  function automatic logic [15:0] sdp_flags(logic [511:0] data, logic [63:0] ctrl);
    logic [15:0] flags;
    for (int g = 0; g < GRANULES; g++) begin
      flags[g] = ctrl[4*g] & (data[32*g +: 8] == SYM_SDP);
    end
    return flags;
  endfunction

  // WHITE-BOX COUNTS
  // Beats lost at the split queue are logged by their index among the beats that
  // reached the delineation register, so the model can apply them.
  // Latency from the input register to the output, measured on the first beat that is
  // queued, which finds the split queue empty. The delineation register is two cycles
  // after the input register.
  int delineated_beats;
  int parts;
  int queued_beats;
  int cycle;
  int first_queued;
  int first_output;
  logic [31:0] stat_total [4];

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case= given");
    end
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/setup.hex"}, setup);
    log = $fopen({case_dir, "/output.txt"}, "w");
    if (log == 0) begin
      $fatal(1, "cannot write %s/output.txt", case_dir);
    end
    cycles = int'(setup[1]);
    if (cycles <= 0 || cycles + DRAIN > MAX_CYCLES) begin
      $fatal(1, "bad cycle count %0d", cycles);
    end
    cfg_rx_max_bytes = setup[0][12:0];
    for (int v = 0; v < LANES; v++) begin
      free_blocks[v] = setup[2+v][9:0];
      free_desc[v] = setup[10+v][8:0];
      override_valid[v] = setup[18+v][12];
      override_credit[v] = setup[18+v][11:0];
    end
    failures = 0;
    cycle = 0;
    first_queued = -1;
    first_output = -1;
    delineated_beats = 0;
    parts = 0;
    queued_beats = 0;
    for (int i = 0; i < 4; i++) begin
      stat_total[i] = 0;
    end

    rst = 1'b1;
    pcs_rx_valid = 1'b0;
    pcs_rx_data = '0;
    pcs_rx_ctrl = '0;
    cfg_rx_enable = 1'b1;
    history_valid = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // The enable of a beat is driven a cycle after the beat, when the beat is in the
    // input register and decoded.
    enable_next = 1'b1;
    for (int c = 0; c < cycles + DRAIN; c++) begin
      @(negedge clk);
      cfg_rx_enable = enable_next;
      if (c < cycles) begin
        {enable_next, pcs_rx_valid, pcs_rx_ctrl, pcs_rx_data} = stimulus[c];
      end else begin
        pcs_rx_valid = 1'b0;
      end
    end

    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      $fdisplay(log, "STAT %0d %0d", i, stat_total[i]);
    end
    for (int v = 0; v < LANES; v++) begin
      $fdisplay(log, "LANE %0d %0d %0d %0d %0d %0d", v, rx_abr[v], rx_credit[v], our_fccl[v], dev_fccl_valid[v], dev_fccl[v]);
    end
    $fdisplay(log, "PARTS %0d %0d", parts, queued_beats);
    $fdisplay(log, "LATENCY %0d", first_output - first_queued + 2);
    $fdisplay(log, "FAILURES %0d", failures);
    $fclose(log);
    if (failures != 0) begin
      $error("%0d testbench check(s) failed", failures);
    end
    $finish;
  end

  // MONITOR
  always @(negedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 4; i++) begin
        stat_total[i] = stat_total[i] + 32'(stat[i]);
      end

      if (cap_valid != history_valid[1] || (cap_valid && (cap_data != history_data[1] || cap_start != sdp_flags(history_data[1], history_ctrl[1])))) begin
        failures = failures + 1;
        $display("FAIL capture tap differs from the input register two cycles earlier");
      end

      cycle = cycle + 1;
      if (first_queued < 0 && dut.delineated.valid && dut.has_segment) begin
        first_queued = cycle;
      end
      if (first_output < 0 && beat_valid) begin
        first_output = cycle;
      end
      if (dut.delineated.valid) begin
        if (dut.drop) begin
          $fdisplay(log, "DROP %0d", delineated_beats);
        end
        if (dut.has_segment && !dut.drop) begin
          queued_beats = queued_beats + 1;
        end
        delineated_beats = delineated_beats + 1;
      end
      if (dut.part_valid) begin
        parts = parts + 1;
      end

      // Each output line carries its cycle; end records come a few cycles after their segments.
      if (beat_valid) begin
        $fwrite(log, "BEAT %0d %0h", cycle, beat_data);
        for (int k = 0; k < SEGMENTS; k++) begin
          if (seg_valid[k]) begin
            $fwrite(log, " S %0d %0d %0d %0d %0d %0d", seg_lane[k], seg_first[k], seg_last[k], seg_sop[k], seg_eop[k],
                    seg_empty[k]);
          end
        end
        $fwrite(log, "\n");
      end else if (|seg_valid) begin
        failures = failures + 1;
        $display("FAIL segments without a beat");
      end
      for (int j = 0; j < CRC_SLOTS; j++) begin
        if (end_valid[j]) begin
          $fdisplay(log, "END %0d %0d %0d %0d %0d", cycle, end_lane[j], end_status[j], end_vcrc[j], end_granules[j]);
        end
      end
    end
    history_valid = {history_valid[0], dut.input_valid};
    history_data = {history_data[0], dut.input_data};
    history_ctrl = {history_ctrl[0], dut.input_ctrl};
  end

endmodule
