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
    global build bottom_layer top_layer route_iterations skew_nets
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
    foreach net $skew_nets {
        dict set touched $net 1
    }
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
    if {[llength $changed] || [llength $skew_nets]} {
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

# USEFUL SKEW
# The registers at both ends of the failing paths are moved, one at a time,
# to nearby nets of the same clock tree: a launching register to an earlier
# one (the input net of its leaf buffer, a sibling leaf or a leaf of the next
# branch up) and a capturing register to an earlier or a later sibling leaf.
# Each move is timed and undone unless it lowers the total negative slack
# without making the worst slack worse and keeps hold at every pin of the
# register. The new pin has no extracted wire yet, so its launch slack is
# taken a few picoseconds short. Only plain buffers drive the nets tried, so
# no clock gate is passed by.
proc clock_slacks {cell} {
    set launch inf
    set hold inf
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} { set hold [expr {min($hold, $slack)}] }
        if {[get_property $pin direction] eq "output"} {
            set launch [expr {min($launch, [get_property $pin slack_max])}]
        }
    }
    return [list $launch $hold]
}

proc buffer_children {net} {
    set children {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_buffer] && ![get_property $cell is_clock_gate]} {
            lappend children [get_property [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] net]
        }
    }
    return $children
}

proc buffer_parent {net} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [get_property $driver is_port]} { return "" }
    set cell [get_property $driver instance]
    if {![get_property $cell is_buffer] || [get_property $cell is_clock_gate]} { return "" }
    return [get_property [lindex [get_pins -of_objects $cell -filter "direction == input"] 0] net]
}

proc move_clock_pin {pin from to} {
    disconnect_pin $from $pin
    connect_pin $to $pin
}

# Moves one register to the best of the candidate nets within reach.
proc skew_register {cell candidates} {
    global block skew_nets skew_moved skew_reach skew_wire_allowance hold_margin setup_margin
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} { set clock_pin $pin }
    }
    set leaf_net [get_property $clock_pin net]
    set place [[sta::sta_to_db_inst $cell] getLocation]
    lassign [clock_slacks $cell] launch hold
    set worst [sta::worst_slack -max]
    set best_tns [sta::total_negative_slack -max]
    set best_net $leaf_net
    foreach net [lsort -unique $candidates] {
        if {$net eq $leaf_net} continue
        set driver [get_property [lindex [get_pins -of_objects $net -filter "direction == output"] 0] instance]
        set spot [[sta::sta_to_db_inst $driver] getLocation]
        if {abs([lindex $spot 0] - [lindex $place 0]) + abs([lindex $spot 1] - [lindex $place 1]) > $skew_reach} continue
        move_clock_pin $clock_pin $leaf_net $net
        lassign [clock_slacks $cell] new_launch new_hold
        set new_worst [expr {min([sta::worst_slack -max], $new_launch - $skew_wire_allowance)}]
        set new_tns [sta::total_negative_slack -max]
        move_clock_pin $clock_pin $net $leaf_net
        if {$new_hold < min($hold, $hold_margin + $skew_wire_allowance) || $new_worst < min($worst, $setup_margin)} continue
        if {$new_tns > $best_tns + 1} {
            set best_tns $new_tns
            set best_net $net
        }
    }
    if {$best_net eq $leaf_net} return
    move_clock_pin $clock_pin $leaf_net $best_net
    set name [get_full_name $cell]
    puts [format "eco: %s to %s, worst %.1f ps, total %.1f ps" $name [get_full_name $best_net] \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
    dict set skew_moved $name [get_full_name $best_net]
    lappend skew_nets [sta::sta_to_db_net $leaf_net] [sta::sta_to_db_net $best_net]
}

set skew_nets {}
set skew_moved {}
set skew_wire_allowance 5
set skew_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set skew_capture_limit 150

set skew_rounds 3
set skew_tried {}
for {set round 1} {$round <= $skew_rounds && [sta::worst_slack -max] < $setup_margin} {incr round} {
    set failing [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    set launchers {}
    set capturers {}
    foreach path $failing {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            set cell [get_property $start instance]
            dict set launchers [get_full_name $cell] $cell
        }
        set end [get_property $path endpoint_clock_pin]
        if {$end ne "" && [dict size $capturers] < $skew_capture_limit} {
            set cell [get_property $end instance]
            dict set capturers [get_full_name $cell] $cell
        }
    }
    puts "eco: round $round, [llength $failing] failing ends, [dict size $launchers] launching registers"

    dict for {name cell} $launchers {
        if {[dict exists $skew_tried $name] && ![dict exists $skew_moved $name]} continue
        dict set skew_tried $name 1
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} { set leaf_net [get_property $pin net] }
        }
        set upper_net [buffer_parent $leaf_net]
        if {$upper_net eq ""} continue
        set candidates [list $upper_net {*}[buffer_children $upper_net]]
        set top_net [buffer_parent $upper_net]
        if {$top_net ne ""} {
            foreach branch [buffer_children $top_net] {
                lappend candidates $branch {*}[buffer_children $branch]
            }
        }
        skew_register $cell $candidates
    }

    dict for {name cell} $capturers {
        if {[sta::worst_slack -max] >= $setup_margin} continue
        if {[dict exists $skew_tried $name] && ![dict exists $skew_moved $name]} continue
        dict set skew_tried $name 1
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} { set leaf_net [get_property $pin net] }
        }
        set upper_net [buffer_parent $leaf_net]
        if {$upper_net eq ""} continue
        skew_register $cell [buffer_children $upper_net]
    }
}

# CAPTURE DELAY
# Capturing registers whose clocks come early and that still miss are put
# behind a clock buffer of their own, inserted on their leaf net: a group of
# a leaf's failing registers takes one buffer, placed at their centre. The
# buffer is kept unless it lowers the total negative slack without making the
# worst slack worse, keeps hold at every pin of its registers with the same
# allowance as a move, and leaves each register's clock arrival below the
# latest arrival of its tree.
proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc undo_capture_delay {buffer pins leaf_net} {
    set net [get_nets -of_objects [lindex [get_pins -of_objects $buffer -filter "direction == output"] 0]]
    foreach pin $pins {
        disconnect_pin $net $pin
        connect_pin $leaf_net $pin
    }
    delete_instance $buffer
    delete_net $net
}

proc delay_capture {leaf_net cells latest} {
    global block skew_nets skew_delayed skew_wire_allowance hold_margin setup_margin clock_buffers
    set pins {}
    set x 0
    set y 0
    set hold inf
    set launch inf
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} { lappend pins $pin }
        }
        lassign [[sta::sta_to_db_inst $cell] getLocation] cx cy
        incr x $cx
        incr y $cy
        lassign [clock_slacks $cell] cell_launch cell_hold
        set hold [expr {min($hold, $cell_hold)}]
        set launch [expr {min($launch, $cell_launch)}]
    }
    set units [$block getDbUnitsPerMicron]
    set spot [list [expr {double($x) / [llength $cells] / $units}] [expr {double($y) / [llength $cells] / $units}]]
    set worst [sta::worst_slack -max]
    set best_tns [sta::total_negative_slack -max]
    set best_cell ""
    foreach buffer_cell $clock_buffers {
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $spot \
            -buffer_name skew_delay -net_name skew_delay]
        set new_hold inf
        set new_launch inf
        foreach cell $cells {
            lassign [clock_slacks $cell] cell_launch cell_hold
            set new_hold [expr {min($new_hold, $cell_hold)}]
            set new_launch [expr {min($new_launch, $cell_launch)}]
        }
        set arrival -inf
        foreach pin $pins { set arrival [expr {max($arrival, [clock_arrival $pin])}] }
        set new_worst [expr {min([sta::worst_slack -max], $new_launch - $skew_wire_allowance)}]
        set new_tns [sta::total_negative_slack -max]
        undo_capture_delay $buffer $pins $leaf_net
        if {$arrival > $latest} continue
        if {$new_hold < min($hold, $hold_margin + $skew_wire_allowance) || $new_worst < min($worst, $setup_margin)} continue
        if {$new_tns > $best_tns + 1} {
            set best_tns $new_tns
            set best_cell $buffer_cell
        }
    }
    if {$best_cell eq ""} { return 0 }
    set buffer [insert_buffer -buffer_cell $best_cell -load_pins $pins -location $spot \
        -buffer_name skew_delay -net_name skew_delay]
    puts [format "eco: %d registers of %s behind %s, worst %.1f ps, total %.1f ps" [llength $cells] \
        [get_full_name $leaf_net] $best_cell [sta::worst_slack -max] [sta::total_negative_slack -max]]
    dict set skew_delayed [get_full_name $leaf_net] [llength $cells]
    lappend skew_nets [sta::sta_to_db_net $leaf_net]
    return 1
}

set skew_delayed {}
set skew_group_limit 80
# No clk_link register may be clocked later than the latest one is now, less
# the new wire's allowance, so that neither the insertion delay nor the skew
# of the tree grows. Only clk_link registers are delayed.
set skew_link_pins {}
set skew_latest_arrival -inf
foreach pin [all_registers -clock clk_link -clock_pins] {
    dict set skew_link_pins [get_full_name $pin] 1
    set skew_latest_arrival [expr {max($skew_latest_arrival, [clock_arrival $pin])}]
}
set skew_latest_arrival [expr {$skew_latest_arrival - $skew_wire_allowance}]
puts [format "eco: latest clk_link arrival %.1f ps, less the allowance" $skew_latest_arrival]
if {[sta::worst_slack -max] < $setup_margin} {
    set failing [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $setup_margin]
    set groups {}
    foreach path $failing {
        set end [get_property $path endpoint_clock_pin]
        if {$end eq "" || ![dict exists $skew_link_pins [get_full_name $end]]} continue
        set cell [get_property $end instance]
        set leaf_net [get_property $end net]
        set driver [lindex [get_pins -of_objects $leaf_net -filter "direction == output"] 0]
        if {$driver eq "" || [get_property $driver is_port]} continue
        set driver_cell [get_property $driver instance]
        if {![get_property $driver_cell is_buffer] || [get_property $driver_cell is_clock_gate]} continue
        dict set groups [get_full_name $leaf_net] [get_full_name $cell] $cell
    }
    puts "eco: capture delay, [llength $failing] failing ends on [dict size $groups] leaf nets"
    set tried 0
    dict for {leaf_name members} $groups {
        if {$tried >= $skew_group_limit || [sta::worst_slack -max] >= $setup_margin} break
        incr tried
        set leaf_net [get_nets $leaf_name]
        set latest $skew_latest_arrival
        if {![delay_capture $leaf_net [dict values $members] $latest]} {
            # The whole group failed: try its registers that keep their own
            # hold and launch slack, each alone.
            foreach cell [dict values $members] {
                if {[sta::worst_slack -max] >= $setup_margin} break
                delay_capture $leaf_net [list $cell] $latest
            }
        }
    }
}
set skew_nets [lsort -unique $skew_nets]
puts "eco: [dict size $skew_moved] registers moved to other clock nets"
puts "eco: [dict size $skew_delayed] leaf nets with capturing registers behind a buffer of their own"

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
