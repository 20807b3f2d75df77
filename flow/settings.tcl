# FLOORPLAN
# Outline in um: the bounding box, and the lower left corner of the notch in
# its upper right corner. The core keeps core_margin from every die edge,
# the notch's inner edges included.
set die_width 424.9
set die_height 375.6
set notch_x 138.4
set notch_y 188.1
set core_margin 1.08
# On the pin layer of each inner edge, the routing keep-out over the notch
# starts this far inside it, so that the pins keep their spacing to it.
set notch_clearance 0.5
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# SCAN
# Reset synchronizers stay plain flops and out of the chains.
set scan_keep_plain {u_clocks/u_reset_*}
# The register side's chain always ends on the answer synchronizer's second
# stage, so that the crossing entry for scan_out names one register whatever
# the placement. It sits on the clk_reg tree and no other tree feeds it.
set scan_chain_end {u_regs/u_port/u_sync_answer/stage\[1\]*}

# MACROS
# Each group is a row of mirrored pairs: {instances start_x bottom_y step
# channel}, where channel, if given, replaces pin_channel.
# The instance patterns are taken in order, each sorted by name. start_x is
# the row's starting edge, built to the right for step +1 and to the left
# for -1. The coordinates are expressions of core_left, core_right,
# core_bottom, core_top, notch_x, notch_y, height (of the group's first
# macro), and last_edge and last_bottom, where the group before ended. Within a pair the pin edges face a shared channel.
# Channel and gap are two halos wide, so no row is left between macros. The
# register files' pins stand twice as dense, so their channel is wider.
set macro_halo 2.16
set pin_channel 4.32
set pair_gap 4.32
set row_gap 17.28
set regfile_channel 10.8
set regfile_pin_keepout 0.1
set analyzer_strip 10.8
set macro_groups {
    {{u_txbuf/u_mem_b1_*/u_macro}
        {$core_left} {$core_top - $height} +1}
    {{u_txbuf/u_mem_b0_*/u_macro}
        {$core_left} {$core_top - 2 * $height - $row_gap} +1}
    {{u_script0/u_mem_*/u_macro}
        {$core_left} {$core_bottom + $analyzer_strip + $height + $row_gap} +1}
    {{u_txbuf/u_desc_*/u_macro}
        {$last_edge} {$last_bottom} +1 {$regfile_channel}}
    {{u_script1/u_mem_*/u_macro}
        {$core_left} {$core_bottom + $analyzer_strip} +1}
    {{u_rxbuf/u_desc_*/u_macro}
        {$notch_x} {$core_bottom + $analyzer_strip} +1 {$regfile_channel}}
    {{u_rxbuf/u_mem_b0_*/u_macro u_rxbuf/u_mem_b1_*/u_macro}
        {$last_edge} {$last_bottom} +1}
    {{u_capture/u_mem_*/u_macro}
        {$core_right} {$core_bottom + $analyzer_strip} -1}
}

# CLOCK ROOTS
set clock_root_cells {u_clocks/u_mux_link/* u_clocks/u_root_link/* u_clocks/u_gate_half/* u_clocks/u_gate_quarter/*}
set clock_root_reach 8.0

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set notch_pin_layer_horizontal M4
set notch_pin_layer_vertical M5
set notch_pin_length 0.3
set gen_ana_split 123.0

# GRID
set tap_distance 25
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
# The memories' straps stand at half the core pitch: at the core pitch the
# 8.36 um wide register files met only two of them, and in full pass 3 the
# transmit descriptor register file read 4.1% of static drop against 3%.
set memory_m5_pitch 2.7
set memory_m5_offset 2.0
set memory_grid_halo 1.08
set m7_width 0.544
set m7_spacing 2.656
set m7_offset 5.528
# The upper mesh at 12.5 um: the grid of full pass 3, rebuilt on its routed
# layout with the sign-off's layer resistances and cell powers, dropped 19 mV
# at worst with this pitch and the memories' straps above, against 36 mV as
# built.
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 12.5
set mesh_offset 5.0
set upper_cut_pitch 0.08
set top_cut_pitch 0.114

# PLACEMENT
# The small xp and x1p cells are barred for pin access, DFFHQx4 for want of a
# scan twin, and the clock gates are only those of the RTL.
set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* ICG*_ASAP7_75t_*}
set signal_layers M2-M7
set clock_layers M4-M7
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.68
set cell_padding 2
set slew_margin 10
set cap_margin 10
set setup_margin 0

# CLOCK TREE
set clock_estimate_layer M5
# In LVT the clk_link tree came to 403 ps of insertion at SS, over its 380 ps;
# SLVT buffers brought it to 366.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set sink_cluster_size 24
set sink_cluster_diameter 40
set hold_margin 8
set hold_buffer_percent 20

# ROUTING
set routing_adjustment 0.25
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
