# CLOCKS
create_clock -name clk_link -period 740.7 [get_ports clk_link]
set_clock_uncertainty -setup 22.23 [get_clocks clk_link]

# The half-rate clock leaves the root through a clock gate that stands beside
# the link root buffer, so both trees start at one point.
create_generated_clock -name clk_half -source [get_ports clk_link] -edges {1 2 5} \
    [get_pins u_clocks/u_gate_half/u_cell/GCLK]
set_clock_uncertainty -setup 44.45 [get_clocks clk_half]

# The quarter-rate clock leaves the root through the second divider gate.
create_generated_clock -name clk_quarter -source [get_ports clk_link] -edges {1 2 9} \
    [get_pins u_clocks/u_gate_quarter/u_cell/GCLK]
set_clock_uncertainty -setup 88.89 [get_clocks clk_quarter]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]

set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# MODE
# Functional mode: the scan clock muxes pass clk_link and clk_reg.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PCS INTERFACE
set outside [at_mean_arrival clk_link]
set pcs_inputs [get_ports -filter "direction == input" pcs_*]
set pcs_outputs [get_ports -filter "direction == output" pcs_*]
set_input_delay {*}$outside -max 330 $pcs_inputs
set_input_delay {*}$outside -min 0 $pcs_inputs
set_output_delay {*}$outside -max 330 $pcs_outputs
set_output_delay {*}$outside -min 0 $pcs_outputs

# DIVIDER SYNC
set div_inputs [get_ports -filter "direction == input" div_*]
set div_outputs [get_ports -filter "direction == output" div_*]
set_input_delay {*}$outside -max 300 $div_inputs
set_input_delay {*}$outside -min 0 $div_inputs
set_output_delay {*}$outside -max 300 $div_outputs
set_output_delay {*}$outside -min 0 $div_outputs

# GENERATOR AND ANALYZER
set outside [at_mean_arrival clk_half]
set half_inputs [get_ports -filter "direction == input" {gen_* ana_*}]
set half_outputs [get_ports -filter "direction == output" {gen_* ana_*}]
set_input_delay {*}$outside -max 740 $half_inputs
set_input_delay {*}$outside -min 0 $half_inputs
set_output_delay {*}$outside -max 740 $half_outputs
set_output_delay {*}$outside -min 0 $half_outputs

# CAPTURE READOUT
set outside [at_mean_arrival clk_quarter]
set cap_inputs [get_ports -filter "direction == input" cap_*]
set cap_outputs [get_ports -filter "direction == output" cap_*]
set_input_delay {*}$outside -max 1600 $cap_inputs
set_input_delay {*}$outside -min 0 $cap_inputs
set_output_delay {*}$outside -max 1600 $cap_outputs
set_output_delay {*}$outside -min 0 $cap_outputs

# REGISTER PORT
set outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$outside -max 4000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 4000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# The request and acknowledge cross between clk_reg and clk_quarter through
# two-stage synchronizers, and address and data are held stable while the
# request is high. Each crossing is bounded to one clk_quarter period, the time
# that the synchronizer leaves before the held word is sampled, and has no hold
# check because no edge relation exists between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_quarter] 2962.8
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_quarter]
# Quarter to register side: the same handshake seen from the other end.
set_max_delay -ignore_clock_latency -from [get_clocks clk_quarter] -to [get_clocks clk_reg] 2962.8
set_false_path -hold -from [get_clocks clk_quarter] -to [get_clocks clk_reg]

# RESETS
# The reset inputs are asynchronous and enter through reset synchronizers, so
# they are bounded to one period of the fastest clock that they reach and have
# no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_link_n] 740.7
set_false_path -hold -from [get_ports rst_link_n]
# The register port reset reaches the clk_reg front end only.
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] 10000
set_false_path -hold -from [get_ports rst_reg_n]

# SCAN
# With scan_en held low the chains' data carries no function in this mode. The
# tester holds the scan inputs still, and each chain's first register may sit
# in any clock tree, so the inputs are bounded as asynchronous inputs are, to
# one period of the fastest clock, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 740.7
set_false_path -hold -from [get_ports scan_in*]
# The scan outputs show only the last register of each chain, which the shift
# mode times. They get a delay so that every output is constrained, and their
# paths are then taken out.
set outside [at_mean_arrival clk_link]
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# No function reaches the scan outputs in this mode.
set_false_path -to [get_ports scan_out*]
