// The clock unit of the synthesized netlist with the NAND2 _050_ of the divider turned into an AND2
module llx_clocks(clk_link, clk_reg, scan_clk, scan_mode, scan_en, rst_link_n, rst_reg_n, div_sync,
    link_clock, half_clock, quarter_clock, reg_clock, link_reset, half_reset, quarter_reset, reg_reset,
    \link_phase[0] , div_phase, _port0_);
  input clk_link;
  input clk_reg;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input rst_link_n;
  input rst_reg_n;
  input div_sync;
  output link_clock;
  output half_clock;
  output quarter_clock;
  output reg_clock;
  output link_reset;
  output half_reset;
  output quarter_reset;
  output reg_reset;
  output \link_phase[0] ;
  output [1:0] div_phase;
  input _port0_;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire _006_;
  wire _007_;
  wire _008_;
  wire _009_;
  wire _010_;
  wire _011_;
  wire _012_;
  wire _013_;
  wire _014_;
  wire _015_;
  wire _016_;
  wire _017_;
  wire _018_;
  wire _019_;
  wire _020_;
  wire _021_;
  wire _022_;
  wire _023_;
  wire _024_;
  wire _025_;
  wire _026_;
  wire _027_;
  wire _028_;
  wire _029_;
  wire _030_;
  wire _031_;
  wire _032_;
  wire _033_;
  wire _034_;
  wire _035_;
  wire _036_;
  wire _037_;
  wire _038_;
  wire _039_;
  ICGx2_ASAP7_75t_L \u_gate_quarter/u_cell  (
    .GCLK(quarter_clock),
    .CLK(_018_),
    .ENA(_029_),
    .SE(scan_en)
  );
  AO22x2_ASAP7_75t_L \u_mux_reg/u_select  (
    .Y(reg_clock),
    .A1(scan_clk),
    .A2(scan_mode),
    .B1(clk_reg),
    .B2(_034_)
  );
  BUFx4_ASAP7_75t_L \u_root_link/u_cell  (
    .Y(link_clock),
    .A(_018_)
  );
  ICGx2_ASAP7_75t_L \u_gate_half/u_cell  (
    .GCLK(half_clock),
    .CLK(_018_),
    .ENA(_032_),
    .SE(scan_en)
  );
  AO22x2_ASAP7_75t_L \u_mux_link/u_select  (
    .Y(_018_),
    .A1(scan_clk),
    .A2(scan_mode),
    .B1(clk_link),
    .B2(_035_)
  );
  INVx2_ASAP7_75t_L \u_mux_reg/u_invert  (
    .Y(_034_),
    .A(scan_mode)
  );
  INVx2_ASAP7_75t_L \u_mux_link/u_invert  (
    .Y(_035_),
    .A(scan_mode)
  );
  DFFHQNx1_ASAP7_75t_SL \phase[0]$_SDFF_PP1_  (
    .QN(_001_),
    .CLK(link_clock),
    .D(_025_)
  );
  DFFHQNx1_ASAP7_75t_R \phase[1]$_SDFF_PP0_  (
    .QN(_002_),
    .CLK(link_clock),
    .D(_027_)
  );
  DFFHQNx1_ASAP7_75t_R \sync_delay[0]$_DFF_P_  (
    .QN(_003_),
    .CLK(link_clock),
    .D(_033_)
  );
  DFFHQNx1_ASAP7_75t_R \sync_delay[1]$_DFF_P_  (
    .QN(_004_),
    .CLK(link_clock),
    .D(_028_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_reg/stage[0]$_DFF_PP0_  (
    .QN(_005_),
    .CLK(reg_clock),
    .D(_port0_),
    .RESETN(_036_),
    .SETN(_port0_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_reg/stage[1]$_DFF_PP0_  (
    .QN(_006_),
    .CLK(reg_clock),
    .D(_019_),
    .RESETN(_036_),
    .SETN(_port0_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_link/stage[0]$_DFF_PP0_  (
    .QN(_007_),
    .CLK(link_clock),
    .D(_port0_),
    .RESETN(_037_),
    .SETN(_port0_)
  );
  DFFASRHQNx1_ASAP7_75t_SL \u_reset_link/stage[1]$_DFF_PP0_  (
    .QN(_008_),
    .CLK(link_clock),
    .D(_020_),
    .RESETN(_037_),
    .SETN(_port0_)
  );
  DFFHQNx1_ASAP7_75t_R \div_phase[0]$_DFF_P_  (
    .QN(_009_),
    .CLK(link_clock),
    .D(_023_)
  );
  DFFHQNx1_ASAP7_75t_R \div_phase[1]$_DFF_P_  (
    .QN(_010_),
    .CLK(link_clock),
    .D(_021_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_half/stage[0]$_DFF_PP0_  (
    .QN(_011_),
    .CLK(half_clock),
    .D(_port0_),
    .RESETN(_037_),
    .SETN(_port0_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_half/stage[1]$_DFF_PP0_  (
    .QN(_012_),
    .CLK(half_clock),
    .D(_030_),
    .RESETN(_037_),
    .SETN(_port0_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_quarter/stage[0]$_DFF_PP0_  (
    .QN(_013_),
    .CLK(quarter_clock),
    .D(_port0_),
    .RESETN(_037_),
    .SETN(_port0_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_quarter/stage[1]$_DFF_PP0_  (
    .QN(_014_),
    .CLK(quarter_clock),
    .D(_031_),
    .RESETN(_037_),
    .SETN(_port0_)
  );
  DFFHQNx1_ASAP7_75t_R sync_port$_DFF_P_ (
    .QN(_015_),
    .CLK(link_clock),
    .D(div_sync)
  );
  DFFHQNx1_ASAP7_75t_R quarter_enable$_SDFF_PP0_ (
    .QN(_016_),
    .CLK(link_clock),
    .D(_039_)
  );
  DFFHQNx1_ASAP7_75t_R half_enable$_SDFF_PP0_ (
    .QN(_017_),
    .CLK(link_clock),
    .D(_038_)
  );
  INVx1_ASAP7_75t_R _040_ (
    .Y(_019_),
    .A(_005_)
  );
  INVx1_ASAP7_75t_R _041_ (
    .Y(_020_),
    .A(_007_)
  );
  INVx2_ASAP7_75t_SL _042_ (
    .Y(\link_phase[0] ),
    .A(_001_)
  );
  INVx1_ASAP7_75t_R _043_ (
    .Y(_021_),
    .A(_002_)
  );
  INVx1_ASAP7_75t_R _044_ (
    .Y(div_phase[1]),
    .A(_010_)
  );
  INVx1_ASAP7_75t_R _045_ (
    .Y(_022_),
    .A(\link_phase[0] )
  );
  INVx2_ASAP7_75t_SL _046_ (
    .Y(_023_),
    .A(_022_)
  );
  INVx1_ASAP7_75t_R _047_ (
    .Y(_024_),
    .A(scan_mode)
  );
  AND2x6_ASAP7_75t_SL _048_ (
    .Y(link_reset),
    .A(_024_),
    .B(_008_)
  );
  AND2x2_ASAP7_75t_L _049_ (
    .Y(half_reset),
    .A(_012_),
    .B(_024_)
  );
  AND2x2_ASAP7_75t_R _050_ (
    .Y(_025_),
    .A(_004_),
    .B(_023_)
  );
  NAND2x1_ASAP7_75t_R _051_ (
    .Y(_026_),
    .A(_023_),
    .B(_021_)
  );
  OA211x2_ASAP7_75t_R _052_ (
    .Y(_027_),
    .A1(_021_),
    .A2(\link_phase[0] ),
    .B(_004_),
    .C(_026_)
  );
  INVx1_ASAP7_75t_R _053_ (
    .Y(_028_),
    .A(_003_)
  );
  INVx1_ASAP7_75t_R _054_ (
    .Y(_029_),
    .A(_016_)
  );
  INVx1_ASAP7_75t_R _055_ (
    .Y(_030_),
    .A(_011_)
  );
  INVx1_ASAP7_75t_R _056_ (
    .Y(_031_),
    .A(_013_)
  );
  INVx1_ASAP7_75t_R _057_ (
    .Y(_032_),
    .A(_017_)
  );
  INVx1_ASAP7_75t_R _058_ (
    .Y(_033_),
    .A(_015_)
  );
  INVx1_ASAP7_75t_R _059_ (
    .Y(div_phase[0]),
    .A(_009_)
  );
  AND2x2_ASAP7_75t_R _060_ (
    .Y(quarter_reset),
    .A(_024_),
    .B(_014_)
  );
  OR2x2_ASAP7_75t_R _061_ (
    .Y(_036_),
    .A(scan_mode),
    .B(rst_reg_n)
  );
  OR2x2_ASAP7_75t_R _062_ (
    .Y(_037_),
    .A(rst_link_n),
    .B(scan_mode)
  );
  AND2x2_ASAP7_75t_R _063_ (
    .Y(reg_reset),
    .A(_024_),
    .B(_006_)
  );
  AND2x2_ASAP7_75t_R _064_ (
    .Y(_038_),
    .A(_003_),
    .B(_025_)
  );
  AND2x2_ASAP7_75t_R _065_ (
    .Y(_039_),
    .A(_027_),
    .B(_038_)
  );
endmodule
