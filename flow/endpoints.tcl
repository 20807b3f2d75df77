# TIMED DESIGN
# A stage before the tree is timed with the wire estimate of its placement.
# The netlist is timed as synthesis left it, with ideal clocks, no wire
# parasitics and no repair, so a slow path shows its logic and its
# unbuffered fanout.
if {[info exists ::env(ENDPOINT_STAGE)]} {
    set stage $::env(ENDPOINT_STAGE)
    set from_db $::env(FLOW_BUILD)/$stage.odb
    source [file dirname [info script]]/setup.tcl
    read_sdc $::env(SDC_FUNC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set source $from_db
    set report $::env(FLOW_BUILD)/${stage}_endpoints.txt
    set parasitics "placement parasitics"
} else {
    source [file dirname [info script]]/setup.tcl
    read_verilog $::env(NETLIST)
    link_design llx_port
    read_sdc $::env(SDC_FUNC)
    set source $::env(NETLIST)
    set report $::env(FLOW_BUILD)/synth/timing_link.txt
    set parasitics "no wire parasitics"
}

# WORST ENDS
set clock [get_clocks clk_link]
set endpoint_count 200
if {[info exists ::env(ENDPOINT_COUNT)]} {
    set endpoint_count $::env(ENDPOINT_COUNT)
}
set paths [find_timing_paths -path_delay max -from $clock -to $clock \
    -group_path_count $endpoint_count -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
    error "no clk_link path found"
}

# REGISTER BUS
# A register's cell is named after its bus and bit, with the register type
# appended by synthesis (u_tx/u_plan/ahead[48]$_DFF_P_).
proc register_bus {pin} {
    set instance [get_full_name [$pin instance]]
    regsub {\$.*$} $instance {} instance
    regsub {\[[0-9]+\]$} $instance {} instance
    regsub {\\} $instance {} instance
    return $instance
}

# Pins of the path from the launching register's clock pin to the capturing
# register's data pin, in order, and the cells between the two registers with
# the largest fanout that any of their outputs drives.
proc path_pins {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    set first 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[get_property [lindex $pins $index] is_register_clock]} {
            set first $index
        }
    }
    return [lrange $pins $first end]
}

proc path_shape {pins} {
    set instances {}
    set fanout 0
    foreach pin $pins {
        set name [get_full_name [$pin instance]]
        if {[lsearch -exact $instances $name] < 0} {
            lappend instances $name
        }
        if {[$pin is_driver]} {
            set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
            if {$loads > $fanout} { set fanout $loads }
        }
    }
    return [list [expr {max(0, [llength $instances] - 2)}] $fanout]
}

# REPORT
set channel [open $report w]
set rows {}
set groups [dict create]
foreach path_end $paths {
    set slack [sta::time_sta_ui [$path_end slack]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set pins [path_pins $path_end]
    set start [register_bus [lindex $pins 0]]
    set end [register_bus [$path_end pin]]
    lassign [path_shape $pins] depth fanout
    lappend rows [list $slack $arrival $depth $fanout $start [get_full_name [$path_end pin]]]
    if {![dict exists $groups $end]} {
        dict set groups $end [list $slack 0 0 $start]
    }
    lassign [dict get $groups $end] worst count deepest worst_start
    incr count
    dict set groups $end [list $worst $count [expr {max($deepest, $depth)}] $worst_start]
}

puts $channel "Worst $endpoint_count clk_link endpoints of $source, SS, $parasitics"
puts $channel ""
puts $channel [format "%-44s %10s %6s %6s  %s" "register bus" "WNS (ps)" ends depth "worst start"]
dict for {end values} $groups {
    lassign $values worst count deepest worst_start
    puts $channel [format "%-44s %10.1f %6d %6d  %s" $end $worst $count $deepest $worst_start]
}
puts $channel ""
puts $channel [format "%10s %10s %6s %7s  %-40s %s" "slack (ps)" "arrival" depth fanout start end]
foreach row $rows {
    lassign $row slack arrival depth fanout start end
    puts $channel [format "%10.1f %10.1f %6d %7d  %-40s %s" $slack $arrival $depth $fanout $start $end]
}
close $channel

report_worst_slack -max
report_tns
