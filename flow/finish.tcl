set from_db $::env(FLOW_BUILD)/eco.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
time_modes
source $platform/setRC.tcl
set block [ord::get_db_block]

# FILL
# Every gap in every row gets a filler, so that the wells and rails run on.
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL CHECKS
set drc_report $build/final_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "final checks: $violations router rule violations"
check_antennas
report_design_area

# OUTPUTS
# Fillers, taps and decaps are physical only and stay out of the netlist.
set final $build/final
file mkdir $final
write_db $final/llx_port.odb
write_def $final/llx_port.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final/llx_port.v

# REPORTS
extracted $build/final.spef
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$violations} {
    error "$violations router rule violations are left, listed in $drc_report"
}
