set stage $::env(REPORT_STAGE)
set from_db $::env(FLOW_BUILD)/$stage.odb
source [file dirname [info script]]/setup.tcl
if {$stage ni {floorplan scan macros pins grid place}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
if {$stage eq "route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# SETUP BY PATH CLASS
# Worst slack, total negative slack and failing endpoints of the late paths
# of each class, from one path per endpoint.
proc class_slack {name arguments} {
    global channel
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        puts $channel [format "%-28s %10s %14s %8s %8s" $name - - 0 0]
    } else {
        puts $channel [format "%-28s %10.1f %14.1f %8d %8d" $name $worst $total $failing [llength $paths]]
    }
}

set memories_pins [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == output"]
set memory_inputs [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == input"]
set channel [open $build/${stage}_timing.txt w]
puts $channel [format "%-28s %10s %14s %8s %8s" class "WNS (ps)" "TNS (ps)" failing paths]
foreach launch {clk_link clk_half clk_quarter clk_reg} {
    foreach capture {clk_link clk_half clk_quarter clk_reg} {
        class_slack "$launch -> $capture" [list -from [get_clocks $launch] -to [get_clocks $capture]]
    }
}
foreach {name pattern} {pcs pcs_* gen/ana {gen_* ana_*} cap cap_* reg reg_* div div_*} {
    set inputs [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    class_slack "inputs $name" [list -from $inputs]
    class_slack "outputs $name" [list -to $outputs]
}
class_slack "memory reads" [list -from $memories_pins]
class_slack "memory writes" [list -to $memory_inputs]
close $channel

report_worst_slack -max
report_worst_slack -min
report_tns
