// Unit testbench of the CRC engine, the VCRC finish and the LPCRC against the bytewise reference.
module tb_llx_crc;

  import llx_crc_pkg::*;

  parameter int CRC_SLOTS = 2;

  localparam int MAX_BEATS = 1 << 16;
  localparam int LPCRC_VECTORS = 512;
  localparam int REPORT_LIMIT = 10;

  // DESIGN UNDER TEST
  logic                        clk;
  logic                        rst;
  logic                        in_valid;
  logic [511:0]                in_icrc_data;
  logic [511:0]                in_vcrc_data;
  logic [15:0]                 in_start;
  logic [15:0]                 in_end;
  logic [CRC_SLOTS-1:0]        out_valid;
  logic [CRC_SLOTS-1:0][3:0]   out_granule;
  logic [CRC_SLOTS-1:0][31:0]  out_icrc;
  logic [CRC_SLOTS-1:0][15:0]  out_vcrc_state;
  logic [CRC_SLOTS-1:0][15:0]  out_vcrc;
  logic [31:0]                 fc_bytes;
  logic [15:0]                 lpcrc_bytes;

  llx_crc_engine #(.CRC_SLOTS(CRC_SLOTS)) dut (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_icrc_data   (in_icrc_data),
    .in_vcrc_data   (in_vcrc_data),
    .in_start       (in_start),
    .in_end         (in_end),
    .out_valid      (out_valid),
    .out_granule    (out_granule),
    .out_icrc       (out_icrc),
    .out_vcrc_state (out_vcrc_state)
  );

  for (genvar k = 0; k < CRC_SLOTS; k++) begin : finish
    llx_vcrc_finish u_finish (
      .vcrc_state (out_vcrc_state[k]),
      .icrc_bytes (out_icrc[k]),
      .vcrc_bytes (out_vcrc[k])
    );
  end

  llx_lpcrc u_lpcrc (
    .fc_bytes    (fc_bytes),
    .lpcrc_bytes (lpcrc_bytes)
  );

  // DELIBERATE FAULT
  // With CRC_MUTATION defined, one entry of the 64-byte ICRC update matrix is flipped
  // and the bench must report mismatches.
`ifdef CRC_MUTATION
  localparam crc_matrix_t MUTANT_BEAT = beat_matrix(ICRC_REFLECTED, ICRC_WIDTH);
  localparam logic [31:0] MUTANT_ROW = MUTANT_BEAT[5] ^ 32'h0000_0100;

  initial begin
    force dut.icrc_advance[5] = ^(MUTANT_ROW & dut.icrc_state);
  end
`endif

  // VECTORS
  logic [1059:0] stimulus [MAX_BEATS];
  logic [71:0]   expected [MAX_BEATS * CRC_SLOTS];
  logic [31:0]   beat_count [1];
  logic [47:0]   lpcrc_vector [LPCRC_VECTORS];
  string         folder;

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // RUN
  int beats;
  int checked;
  int failures;
  logic [71:0] want;

  task automatic report(string what, int beat, int slot, logic [71:0] value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("MISMATCH %s: beat %0d slot %0d: valid %b granule %0d icrc %08h state %04h vcrc %04h, expected %018h",
               what, beat, slot, out_valid[slot], out_granule[slot], out_icrc[slot], out_vcrc_state[slot],
               out_vcrc[slot], value);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    beat_count[0] = 0;
    $readmemh({folder, "/cycles.hex"}, beat_count);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/lpcrc.hex"}, lpcrc_vector);
    beats = int'(beat_count[0]);
    if (beats <= 0 || beats > MAX_BEATS) begin
      $fatal(1, "bad beat count %0d in %s", beats, folder);
    end

    for (int n = 0; n < LPCRC_VECTORS; n++) begin
      fc_bytes = lpcrc_vector[n][47:16];
      #1;
      if (lpcrc_bytes !== lpcrc_vector[n][15:0]) begin
        failures++;
        $display("MISMATCH lpcrc: %08h gives %04h, expected %04h", fc_bytes, lpcrc_bytes, lpcrc_vector[n][15:0]);
      end
    end

    rst = 1'b1;
    in_valid = 1'b0;
    in_icrc_data = '0;
    in_vcrc_data = '0;
    in_start = '0;
    in_end = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < beats + CRC_LATENCY; n++) begin
      @(negedge clk);
      if (n < beats) begin
        {in_valid, in_start, in_end, in_vcrc_data, in_icrc_data} = stimulus[n][1056:0];
      end else begin
        in_valid = 1'b0;
      end
      if (n >= CRC_LATENCY) begin
        for (int k = 0; k < CRC_SLOTS; k++) begin
          want = expected[(n - CRC_LATENCY) * CRC_SLOTS + k];
          if (out_valid[k] !== want[68]) begin
            report("valid", n - CRC_LATENCY, k, want);
          end else if (want[68]) begin
            checked++;
            if (out_granule[k] !== want[67:64]) begin
              report("granule", n - CRC_LATENCY, k, want);
            end else if (out_icrc[k] !== want[63:32]) begin
              report("icrc", n - CRC_LATENCY, k, want);
            end else if (out_vcrc_state[k] !== want[31:16]) begin
              report("vcrc state", n - CRC_LATENCY, k, want);
            end else if (out_vcrc[k] !== want[15:0]) begin
              report("vcrc", n - CRC_LATENCY, k, want);
            end
          end
        end
      end else if (out_valid !== '0) begin
        report("valid before data", n, 0, '0);
      end
    end

    if (checked == 0) begin
      $fatal(1, "no packet end was checked");
    end
    if (failures != 0) begin
      $fatal(1, "FAIL: %0d mismatches, %0d packet ends checked, %0d slots", failures, checked, CRC_SLOTS);
    end
    $display("PASS: %0d beats, %0d packet ends, %0d LPCRC vectors, %0d slots", beats, checked, LPCRC_VECTORS, CRC_SLOTS);
    $finish;
  end

endmodule
