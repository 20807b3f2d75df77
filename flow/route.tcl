set from_db $::env(FLOW_BUILD)/cts.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
time_modes
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/route.tcl]} {
    source $::env(FLOW_HOOKS)/route.tcl
}
set block [ord::get_db_block]

# GLOBAL ROUTING
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $build/route_congestion.rpt

# ANTENNAS
repair_antennas
check_antennas

# REPAIR ON GLOBAL ROUTES
# Changed cells are legalized and their nets routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "hold repair: [expr {[llength [$block getInsts]] - $cells_before}] buffers added on global routes"
buffer_lost_ports
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/route_congestion_incremental.rpt

# DETAILED ROUTING
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build/route.odb
write_def $build/route.def

# REPORTS
extracted $build/route.spef
report_scenes
