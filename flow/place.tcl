set from_db $::env(FLOW_BUILD)/grid.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/place.tcl]} {
    source $::env(FLOW_HOOKS)/place.tcl
}

# PORT BUFFERS
# Every switching port gets its own buffer next to its pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# REPAIR
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin $setup_margin
buffer_lost_ports

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place.odb
write_def $build/place.def
