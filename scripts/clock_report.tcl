set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set from_db $::env(FLOW_BUILD)/$stage.odb
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/scenes.tcl

# One corner a session, since a generated clock's latency mixes the corners
# of a session that holds two.
switch $corner {
    SS { define_scene SS -liberty $slow_libraries }
    FF { define_scene FF -liberty $fast_libraries }
    default { error "unknown corner $corner" }
}

set ::clock_tree_built 1
switch $mode {
    func { read_sdc $::env(SDC_FUNC) }
    shift { read_sdc $::env(SDC_SHIFT) }
    default { error "unknown mode $mode" }
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Routed layouts are extracted, placed ones estimated as the clock tree
# stage did.
if {$stage in {route eco}} {
    if {![extracted $build/${stage}_clocks_${mode}_$corner.spef $corner]} {
        error "no extraction of the routed layout"
    }
} else {
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
puts $report "stage $stage"
puts $report "corner $corner"
puts $report "mode $mode"

proc clocks_at {iterm} {
    lmap object [get_property [sta::db_to_sta_pin $iterm] clocks] {get_full_name $object}
}

proc clean_name {object} {
    string map {\\ {}} [$object getName]
}

# SINKS
# Register and memory clock pins with their early and late arrivals of the
# rising edge. Clock gates are no sinks: their enables are gating checks.
set sink_arrival {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins [lmap pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock==1"] {sta::sta_to_db_pin $pin}]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pins [list [$inst findITerm CLK]]
    } else {
        continue
    }
    foreach iterm $pins {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set clocks [clocks_at $iterm]
        if {[llength $clocks] != 1} {
            puts $report "unclocked [clean_name $inst]/[[$iterm getMTerm] getName] {$clocks}"
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        dict set sink_arrival $iterm [list $clocks [expr {($early + $late) / 2.0}]]
        puts $report [format "sink %s %s %.2f %.2f %s" $clocks [expr {[$master isBlock] ? "macro" : "register"}] \
            $early $late [clean_name $inst]/[[$iterm getMTerm] getName]]
    }
}

# In shift mode scan_clk drives every tree, so there is no crossing to trace.
if {$mode eq "shift"} {
    puts $report "end"
    close $report
    exit
}

# CROSSINGS
# Every launch clock's range of nominal arrivals is carried from the
# register and memory outputs through the logic, net by net in topological
# order, to the data pins that capture it. Scan inputs carry no functional
# path and are left out.
proc is_stop {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

proc launch_arrival {inst} {
    global sink_arrival
    set found {}
    foreach iterm [$inst getITerms] {
        if {[dict exists $sink_arrival $iterm]} { lappend found [dict get $sink_arrival $iterm] }
    }
    return $found
}

# Ranges of launch arrivals on a net, by clock: {clock {least most}}.
set net_ranges {}
proc merge {net ranges} {
    global net_ranges
    dict for {clock range} $ranges {
        lassign $range least most
        if {[dict exists $net_ranges $net $clock]} {
            lassign [dict get $net_ranges $net $clock] old_least old_most
            set least [expr {min($least, $old_least)}]
            set most [expr {max($most, $old_most)}]
        }
        dict set net_ranges $net $clock [list $least $most]
    }
}

set pending {}
set waiting {}
foreach inst [$block getInsts] {
    if {[is_stop $inst]} {
        set launches [launch_arrival $inst]
        if {![llength $launches]} continue
        set ranges {}
        foreach launch $launches {
            lassign $launch clock arrival
            dict set ranges $clock [list $arrival $arrival]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { merge [$iterm getNet] $ranges }
        }
        lappend pending $inst
        continue
    }
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && ![is_stop [$driver getInst]]} { incr count }
    }
    dict set waiting $inst $count
    if {$count == 0} { lappend pending $inst }
}

proc release {net} {
    global waiting pending
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {![dict exists $waiting $cell]} continue
        dict incr waiting $cell -1
        if {[dict get $waiting $cell] == 0} { lappend pending $cell }
    }
}

set index 0
while {$index < [llength $pending]} {
    set inst [lindex $pending $index]
    incr index
    if {[is_stop $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { release [$iterm getNet] }
        }
        continue
    }
    set ranges {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![dict exists $net_ranges $net]} continue
        dict for {clock range} [dict get $net_ranges $net] {
            lassign $range least most
            if {[dict exists $ranges $clock]} {
                lassign [dict get $ranges $clock] old_least old_most
                set least [expr {min($least, $old_least)}]
                set most [expr {max($most, $old_most)}]
            }
            dict set ranges $clock [list $least $most]
        }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[dict size $ranges]} { merge [$iterm getNet] $ranges }
        release [$iterm getNet]
    }
}
set left 0
dict for {inst count} $waiting {
    if {$count > 0} { incr left }
}
puts $report "unordered $left"

foreach {iterm entry} $sink_arrival {
    lassign $entry capture arrival
    set inst [$iterm getInst]
    foreach data [$inst getITerms] {
        if {![$data isInputSignal] || [$data getNet] eq "NULL" || $data eq $iterm} continue
        set pin_name [[$data getMTerm] getName]
        if {$pin_name in {SI SE CLK} || [dict exists $sink_arrival $data]} continue
        set net [$data getNet]
        if {![dict exists $net_ranges $net]} continue
        dict for {launch range} [dict get $net_ranges $net] {
            if {$launch eq $capture} continue
            lassign $range least most
            puts $report [format "crossing %s %s %.2f %.2f %.2f %s/%s" $launch $capture $arrival $least $most \
                [clean_name $inst] $pin_name]
        }
    }
}
puts $report "end"
close $report
