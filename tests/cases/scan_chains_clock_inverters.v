// The two chains of scan_shift_good.v, the first one's output through two clock inverters.
module scan_case (scan_clk, scan_mode, scan_en, scan_in, scan_out, data_in);
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire clock_a;
  wire clock_b;
  wire [2:0] chain_a;
  wire [1:0] chain_b;
  wire out_a_n;
  BUFx4_ASAP7_75t_L root_a (.A(scan_clk), .Y(clock_a));
  ICGx2_ASAP7_75t_L gate_b (.CLK(scan_clk), .ENA(1'b0), .SE(scan_en), .GCLK(clock_b));
  SDFHx1_ASAP7_75t_R a0 (.CLK(clock_a), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(chain_a[0]));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clock_a), .D(chain_a[0]), .SE(scan_en), .SI(chain_a[0]), .QN(chain_a[1]));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clock_a), .D(chain_a[1]), .SE(scan_en), .SI(chain_a[1]), .QN(chain_a[2]));
  SDFHx1_ASAP7_75t_R b0 (.CLK(clock_b), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(chain_b[0]));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clock_b), .D(chain_a[2]), .SE(scan_en), .SI(chain_b[0]), .QN(chain_b[1]));
  CKINVDCx20_ASAP7_75t_L out_a_1 (.A(chain_a[2]), .Y(out_a_n));
  CKINVDCx20_ASAP7_75t_L out_a (.A(out_a_n), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R out_b (.A(chain_b[1]), .Y(scan_out[1]));
endmodule
