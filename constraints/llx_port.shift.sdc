# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# MODE
# Shift mode: scan_clk drives the root of every tree.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The reset inputs are left out: scan_mode holds every synchronizer released.
set outside [at_mean_arrival scan_clk]
set held {scan_clk scan_mode scan_en rst_link_n rst_reg_n clk_link clk_reg}
set timed_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $held} { lappend timed_inputs $port }
}
set_input_delay {*}$outside -max 3000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
