set from_db $::env(FLOW_BUILD)/route.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
time_modes
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set setup_repair_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/eco.tcl]} {
    source $::env(FLOW_HOOKS)/eco.tcl
}
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# Cells as they stand: master and place.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Only new and resized cells may move: the others are locked while the
# placement is legalized. The wires of every net at a changed cell are then
# taken out and routed anew. Returns the number of changed cells.
proc route_changes {before} {
    global build bottom_layer top_layer route_iterations
    set block [ord::get_db_block]
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before $inst]} {
            lappend changed $inst
        } elseif {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched $net 1
        }
    }
    foreach net [dict keys $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
    if {[llength $changed]} {
        detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_iterations \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    }
    return [llength $changed]
}

# EXTRACTED TIMING
extracted $build/eco_routed.spef
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Only a side that misses its margin is repaired, so that a layout that
# meets is left as routed. Hold is judged after the setup repair, which can
# take hold slack.
set routed [cell_states]
global_route -start_incremental
repair_limits
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
}
if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
buffer_lost_ports
puts "eco: [route_changes $routed] cells new or resized"

# REPAIR ON EXTRACTED WIRES
# Where setup still misses, the hooks may repair further on the extracted
# layout (repair_extracted); they leave their changes routed. A port buffer
# that such a repair takes out is put back after it.
extracted $build/eco_repaired.spef
if {[sta::worst_slack -max] < $setup_margin && [llength [info procs repair_extracted]]} {
    repair_extracted
    set routed [cell_states]
    global_route -start_incremental
    buffer_lost_ports
    puts "eco: [route_changes $routed] port buffers put back after the hooks' repair"
}
check_antennas

write_db $build/eco.odb
write_def $build/eco.def

# REPORTS
extracted $build/eco.spef
puts "eco: after repair"
report_scenes
