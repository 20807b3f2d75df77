set from_db $::env(SPLIT_FROM)
source [file dirname [info script]]/../flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The trials of the routed clock record: SPLIT_SPREAD (microns, width plus
# height of a gate's registers' box, 40 by default), SPLIT_UNITS (name
# fragments, one of which a gate's registers must hold for it to be split;
# empty by default, every gate) and SPLIT_KEEP (1: a split gate keeps the
# group nearest to it and stays where it is, and only its copies move;
# 0 by default: every gate, split or not, moves to its registers' median).
# Trial A: the defaults. Trial B: SPLIT_KEEP=1. Trial C: SPLIT_KEEP=1,
# SPLIT_SPREAD=80 and SPLIT_UNITS=u_stage/pool.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set split_spread [setting SPLIT_SPREAD 40.0]
set split_units [setting SPLIT_UNITS {}]
set split_keep [setting SPLIT_KEEP 0]
set split_depth 2

proc spread {points} {
    set xs [lsort -real [lmap p $points {lindex $p 1}]]
    set ys [lsort -real [lmap p $points {lindex $p 2}]]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc median_point {points} {
    set xs [lsort -real [lmap p $points {lindex $p 1}]]
    set ys [lsort -real [lmap p $points {lindex $p 2}]]
    set middle [expr {[llength $points] / 2}]
    list [lindex $xs $middle] [lindex $ys $middle]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Two groups seeded by the two registers farthest apart, refined around their medians.
proc halves {points} {
    set best -1
    foreach a $points {
        foreach b $points {
            set d [distance [lrange $a 1 2] [lrange $b 1 2]]
            if {$d > $best} {
                set best $d
                set centre_a [lrange $a 1 2]
                set centre_b [lrange $b 1 2]
            }
        }
    }
    for {set round 0} {$round < 10} {incr round} {
        set group_a {}
        set group_b {}
        foreach p $points {
            if {[distance [lrange $p 1 2] $centre_a] <= [distance [lrange $p 1 2] $centre_b]} {
                lappend group_a $p
            } else {
                lappend group_b $p
            }
        }
        if {[llength $group_a] == 0 || [llength $group_b] == 0} break
        set centre_a [median_point $group_a]
        set centre_b [median_point $group_b]
    }
    list $group_a $group_b
}

proc parts_of {points depth} {
    global split_spread split_depth
    if {[llength $points] < 2 || [spread $points] <= $split_spread || $depth >= $split_depth} {
        return [list $points]
    }
    lassign [halves $points] group_a group_b
    if {[llength $group_a] == 0 || [llength $group_b] == 0} {
        return [list $points]
    }
    concat [parts_of $group_a [expr {$depth + 1}]] [parts_of $group_b [expr {$depth + 1}]]
}

proc nearer {here a b} {
    set distance_a [distance $here [median_point $a]]
    set distance_b [distance $here [median_point $b]]
    expr {$distance_a < $distance_b ? -1 : ($distance_a > $distance_b ? 1 : 0)}
}

proc in_units {points} {
    global split_units
    if {[llength $split_units] == 0} { return 1 }
    foreach p $points {
        set name [string map {\\ {}} [[[lindex $p 0] getInst] getName]]
        foreach unit $split_units {
            if {[string first $unit $name] >= 0} { return 1 }
        }
    }
    return 0
}

# CLOCK GATES
# The divider gates are clock roots and stay as they are.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_clocks/* [$inst getName]]} continue
    lappend gates $inst
}

# SPLIT
# A gate whose registers lie in distant groups gets a copy for each further
# group, and each gate moves to the median of its own registers.
set split 0
set added 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set points {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $points] == 0 || ![in_units $points]} continue
    set parts [parts_of $points 0]
    if {$split_keep} {
        if {[llength $parts] < 2} continue
        # The group nearest the gate stays with it, and the gate stays where it is.
        lassign [$gate getLocation] gate_x gate_y
        set here [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
        set parts [lsort -command [list nearer $here] $parts]
    }
    set index 0
    foreach part $parts {
        if {$index == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
            foreach pin {CLK ENA SE} {
                [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_part$index"]
            [$target findITerm GCLK] connect $net
            foreach p $part {
                set iterm [lindex $p 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr added
        }
        if {!$split_keep || $index > 0} {
            lassign [median_point $part] x y
            $target setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $target setPlacementStatus PLACED
        }
        incr index
    }
    if {[llength $parts] > 1} {
        incr split
    }
}
puts "clock gates: [llength $gates], split $split, copies added $added"
if {$split == 0} {
    error "no clock gate was split: no gate's registers match '$split_units' and span more than $split_spread um"
}

global_connect
detailed_placement
check_placement -verbose
write_db $::env(SPLIT_TO)
