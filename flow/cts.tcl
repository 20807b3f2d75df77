set from_db $::env(FLOW_BUILD)/stitch.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl

# Until the tree is built, functional mode alone with ideal clocks.
define_scene SS -liberty $slow_libraries
define_scene FF -liberty $fast_libraries

read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
# Clock wires are estimated on M5, where the trunks run, and not by the
# platform's mean over all layers, which has nearly three times the resistance.
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/cts.tcl]} {
    source $::env(FLOW_HOOKS)/cts.tcl
}

set block [ord::get_db_block]
set db [ord::get_db]
set ratio_clocks {clk_link clk_half clk_quarter}

proc clean_name {object} {
    string map {\\ {}} [$object getName]
}

proc register_count {clock} {
    llength [all_registers -clock [get_clocks $clock] -edge_triggered]
}

# MACRO CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well
# before the registers. Their clock pins are taken off and hung back on the
# register trees once these are built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        set clock [lmap object [get_property $pin clocks] {get_full_name $object}]
        if {[llength $clock] != 1} {
            error "[get_full_name $pin] is reached by clocks '$clock', not by one"
        }
        lappend macro_clock_pins [list $iterm $clock]
        $iterm disconnect
    }
}
puts "macro clocks: [llength $macro_clock_pins] clock pins taken off their nets"

set registers_before {}
foreach clock [concat $ratio_clocks clk_reg] {
    dict set registers_before $clock [register_count $clock]
}

# CLOCK TREES
# clk_link, clk_half and clk_quarter form one tree from the scan clock
# select, with the divided clocks behind their gates at the root, so the
# builder balances the three against each other.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
    {*}$tree_options
set_propagated_clock [all_clocks]

# A copy of a divider gate would carry a clock that the constraints do not
# name, so every register must still be where it was.
foreach clock [concat $ratio_clocks clk_reg] {
    set count [register_count $clock]
    if {$count != [dict get $registers_before $clock]} {
        error "$clock reaches $count registers after the tree, [dict get $registers_before $clock] before"
    }
}

# MACRO CLOCKS
# Each memory clock pin is fed from a tree net through buffers of its own,
# one every macro_clock_segment microns, the last beside the memory. The net
# is the one whose edge comes closest to macro_clock_lead ahead of the
# earliest register that drives the memory, so that the tree meets the
# memories' input hold (50 ps) in place of delay cells on each input, at the
# cost of the same lead in their setup. The delay from net to pin is
# foretold per buffer and per micron, fitted to what each round measures,
# and a memory keeps the net of its best round. A price per micron of wire
# makes a near net win over a far one that is a little closer in time. No
# memory is clocked more than macro_clock_skew ahead of its domain's latest
# register, since memory pins count in the domain's skew. That bound is well
# inside the skew limit because routing brings the memory clocks 10 to 30 ps
# earlier than the placement's estimate, the more the longer their chain.
set macro_clock_lead 25.0
set macro_clock_skew 20.0
set macro_clock_segment 100.0
set macro_clock_wire_price 0.3
set buffer_delay 50.0
set wire_delay 0.3
set macro_clock_buffer [$db findMaster [lindex $clock_buffers 1]]
set dbu [$block getDefUnits]

proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc clocks_at {iterm} {
    lmap object [get_property [sta::db_to_sta_pin $iterm] clocks] {get_full_name $object}
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc distance {from to} {
    global dbu
    lassign $from from_x from_y
    lassign $to to_x to_y
    expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}
}

proc segments {length} {
    global macro_clock_segment
    expr {max(1, int(ceil($length / $macro_clock_segment)))}
}

# Registers behind the data pins of a memory, through logic alone.
proc launching_registers {inst} {
    set found {}
    set seen {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {[[$cell getMaster] isSequential]} {
            dict set found $cell 1
            continue
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
    dict keys $found
}

# Whether a tree buffer stands behind a clock gate that synthesis inferred.
# Such a net carries the clock only while the gate's enable is high, though
# the timer gives it the same clock, so no memory may hang on it. The search
# stops at the root cells, the divider gates among them.
proc behind_gate {inst} {
    global clock_root_cells
    set cell $inst
    while {1} {
        set name [clean_name $cell]
        foreach pattern $clock_root_cells {
            if {[string match $pattern $name]} { return 0 }
        }
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return 0 }
        set cell [[$net getFirstOutput] getInst]
    }
}

# Load pins of each clock's ungated tree nets.
set tree_pins {}
set gated_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || [$inst isDoNotTouch]} continue
    if {[behind_gate $inst]} {
        incr gated_buffers
        continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set clocks [clocks_at $output]
    if {[llength $clocks] != 1} continue
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { dict lappend tree_pins $clocks $iterm }
    }
}
puts "macro clocks: $gated_buffers tree buffers behind inferred clock gates left out"

# Hangs a memory pin on the net of a tree pin through a chain of buffers
# along x, then y, the last beside the memory pin, since the memory loads its
# clock like forty registers; returns the chain, first buffer first.
proc hang {index pin source} {
    global block macro_clock_buffer
    lassign [location $source] from_x from_y
    lassign [location $pin] to_x to_y
    set length [distance [list $from_x $from_y] [list $to_x $to_y]]
    set count [segments $length]
    set run_x [expr {abs($to_x - $from_x)}]
    set run [expr {$run_x + abs($to_y - $from_y)}]
    set net [$source getNet]
    set chain {}
    for {set stage 0} {$stage < $count} {incr stage} {
        set along [expr {$count == 1 ? $run : $run * $stage / ($count - 1)}]
        if {$along <= $run_x} {
            set x [expr {round($from_x + ($to_x > $from_x ? 1 : -1) * $along)}]
            set y $from_y
        } else {
            set x $to_x
            set y [expr {round($from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run_x))}]
        }
        set buffer [odb::dbInst_create $block $macro_clock_buffer macro_clock_buffer_${index}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block macro_clock_${index}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend chain $buffer
    }
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
    return $chain
}

proc unhang {chain} {
    foreach buffer $chain {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

estimate_parasitics -placement
set latest {}
foreach clock $ratio_clocks {
    set most 0.0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set most [expr {max($most, [get_property $pin arrival_max_rise])}]
    }
    dict set latest $clock $most
}
set macro_entries {}
set index 0
foreach entry $macro_clock_pins {
    lassign $entry iterm clock
    set inst [$iterm getInst]
    set earliest ""
    foreach register [launching_registers $inst] {
        set clock_pin [$register findITerm CLK]
        if {$clock_pin eq "NULL" || [clocks_at $clock_pin] ne $clock} continue
        if {$earliest eq "" || [arrival $clock_pin] < $earliest} { set earliest [arrival $clock_pin] }
    }
    if {$earliest eq ""} {
        error "no register of $clock drives [clean_name $inst]"
    }
    set target [expr {max($earliest - $macro_clock_lead, [dict get $latest $clock] - $macro_clock_skew)}]
    lappend macro_entries [dict create index $index pin $iterm clock $clock chain {} source NULL \
        earliest $earliest target $target best NULL best_miss 1e9 correction 0.0]
    incr index
}

for {set round 0} {$round < 4} {incr round} {
    set moved 0
    set chosen {}
    foreach entry $macro_entries {
        set place [location [dict get $entry pin]]
        set best_cost ""
        foreach source [dict get $tree_pins [dict get $entry clock]] {
            set length [distance [location $source] $place]
            set foretold [expr {[arrival $source] + $buffer_delay * [segments $length] + $wire_delay * $length \
                + [dict get $entry correction]}]
            set cost [expr {abs($foretold - [dict get $entry target]) + $macro_clock_wire_price * $length}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best $source
            }
        }
        if {$best ne [dict get $entry source]} {
            unhang [dict get $entry chain]
            dict set entry chain [hang [dict get $entry index] [dict get $entry pin] $best]
            dict set entry source $best
            incr moved
        }
        lappend chosen $entry
    }

    # Least squares fit of the buffer and wire delays, measured once the new
    # buffers stand on legal sites.
    detailed_placement
    estimate_parasitics -placement
    set macro_entries {}
    set sums {0.0 0.0 0.0 0.0 0.0}
    set leads {}
    foreach entry $chosen {
        set reached [arrival [dict get $entry pin]]
        lappend leads [expr {[dict get $entry earliest] - $reached}]
        set miss [expr {abs($reached - [dict get $entry target])}]
        if {$miss < [dict get $entry best_miss]} {
            dict set entry best [dict get $entry source]
            dict set entry best_miss $miss
        }
        set length [distance [location [dict get $entry source]] [location [dict get $entry pin]]]
        set count [segments $length]
        set delay [expr {$reached - [arrival [dict get $entry source]]}]
        lassign $sums nn nl ll nd ld
        set sums [list [expr {$nn + $count * $count}] [expr {$nl + $count * $length}] \
            [expr {$ll + $length * $length}] [expr {$nd + $count * $delay}] [expr {$ld + $length * $delay}]]
        dict set entry measured [list $count $length $delay]
        lappend macro_entries $entry
    }
    lassign $sums nn nl ll nd ld
    set determinant [expr {$nn * $ll - $nl * $nl}]
    if {abs($determinant) > 1e-6} {
        set buffer_delay [expr {($nd * $ll - $ld * $nl) / $determinant}]
        set wire_delay [expr {max(0.0, ($nn * $ld - $nl * $nd) / $determinant)}]
    }
    # What the fit leaves over stays with each memory: mostly the wire from
    # the last buffer, which legalization may have moved away from the pin.
    set corrected {}
    foreach entry $macro_entries {
        lassign [dict get $entry measured] count length delay
        dict set entry correction [expr {$delay - $buffer_delay * $count - $wire_delay * $length}]
        lappend corrected $entry
    }
    set macro_entries $corrected
    puts [format "macro clocks: round %d moved %d, lead %.1f to %.1f ps, fit %.1f ps a buffer and %.2f ps/um" \
        $round $moved [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $buffer_delay $wire_delay]
    if {$moved == 0} break
}

# Each memory goes back to the net of its best round.
set kept {}
foreach entry $macro_entries {
    if {[dict get $entry best] ne [dict get $entry source]} {
        unhang [dict get $entry chain]
        dict set entry chain [hang [dict get $entry index] [dict get $entry pin] [dict get $entry best]]
        dict set entry source [dict get $entry best]
    }
    lappend kept $entry
}
set macro_entries $kept
detailed_placement

# Each chain then takes the one of the tree's buffer sizes that brings its
# edge nearest the target.
set misses {}
foreach master_name $clock_buffers {
    set master [$db findMaster $master_name]
    foreach entry $macro_entries {
        foreach buffer [dict get $entry chain] { $buffer swapMaster $master }
    }
    estimate_parasitics -placement
    foreach entry $macro_entries {
        dict lappend misses [dict get $entry index] \
            [list [expr {abs([arrival [dict get $entry pin]] - [dict get $entry target])}] $master]
    }
}
foreach entry $macro_entries {
    set master [lindex [lsort -real -index 0 [dict get $misses [dict get $entry index]]] 0 1]
    foreach buffer [dict get $entry chain] { $buffer swapMaster $master }
}
detailed_placement
estimate_parasitics -placement
set leads {}
set buffers 0
foreach entry $macro_entries {
    lappend leads [expr {[dict get $entry earliest] - [arrival [dict get $entry pin]]}]
    incr buffers [llength [dict get $entry chain]]
}
puts [format "macro clocks: %d buffers, lead %.1f to %.1f ps" $buffers \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
foreach entry $macro_entries {
    set chain [dict get $entry chain]
    if {[llength $chain] && [behind_gate [lindex $chain 0]]} {
        error "a memory clock pin hangs behind an inferred clock gate: [[[dict get $entry pin] getInst] getName]"
    }
}

# SCAN CLOCK
# In shift mode scan_clk enters the link root through its select and reaches
# the link, half and quarter trees alike. The register port's select takes
# the scan clock not from the port but from the link tree net that brings the
# edge as early as its own tree's insertion asks, so that the trees stay
# balanced in shift mode too. In functional mode scan_mode holds that input
# off. The placement's repair cells on scan_clk go, and the port drives the
# link root's select through root buffers, one every scan_clock_step microns.
set scan_clock_step 80.0
# Root cells are held untouched: they are freed while they are rewired.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    $inst setDoNotTouch $held
}

set scan_clock [$block findNet scan_clk]
set pending [list $scan_clock 0]
set scan_loads {}
set removed 0
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]] && ![$cell isDoNotTouch]} {
            set next [[$cell findITerm Y] getNet]
            set parity [expr {$inverted ^ [string match INV* [[$cell getMaster] getName]]}]
            odb::dbInst_destroy $cell
            incr removed
            if {$next ne "NULL"} { lappend pending $next $parity }
        } elseif {$inverted} {
            error "[clean_name $cell] takes the scan clock inverted"
        } else {
            lappend scan_loads $iterm
            rewire $iterm NULL
        }
    }
    if {$net ne $scan_clock} { odb::dbNet_destroy $net }
}

set link_select ""
set other_selects {}
foreach iterm $scan_loads {
    set name [clean_name [$iterm getInst]]
    set root 0
    foreach pattern $clock_root_cells {
        if {[string match $pattern $name]} { set root 1 }
    }
    if {$root} {
        set link_select $iterm
    } else {
        lappend other_selects $iterm
    }
}
if {$link_select eq ""} {
    error "scan_clk reaches no clock root cell"
}

set scan_buffer [$db findMaster $clock_root_buffer]
set port [lindex [$scan_clock getBTerms] 0]
set box [$port getBBox]
set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
lassign [location $link_select] to_x to_y
set length [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
set stages [expr {max(1, int(ceil($length / $scan_clock_step)))}]
set net $scan_clock
for {set stage 1} {$stage <= $stages} {incr stage} {
    # Along x first, then along y.
    set along [expr {$length * $stage / ($stages + 1) * $dbu}]
    set run_x [expr {abs($to_x - $from_x)}]
    if {$along <= $run_x} {
        set x [expr {round($from_x + ($to_x > $from_x ? 1 : -1) * $along)}]
        set y $from_y
    } else {
        set x $to_x
        set y [expr {round($from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run_x))}]
    }
    set buffer [odb::dbInst_create $block $scan_buffer scan_clock_buffer_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_clock_$stage]
    [$buffer findITerm Y] connect $net
}
rewire $link_select $net
puts "scan clock: $removed repair cells removed, $stages root buffers to the link root over $length um"

# Selects other than the link root's.
estimate_parasitics -placement
proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}
set link_mean [mean_arrival clk_link]
foreach select $other_selects {
    set inst [$select getInst]
    set output [$inst findITerm Y]
    set clock [clocks_at $output]
    set insertion [expr {[mean_arrival $clock] - [arrival $output]}]
    set select_delay [expr {[arrival $output] - [arrival [$inst findITerm B1]]}]
    set target [expr {$link_mean - $insertion - $select_delay}]
    lassign [location $select] x y
    set best_cost ""
    foreach source [dict get $tree_pins clk_link] {
        set length [distance [location $source] [list $x $y]]
        set foretold [expr {[arrival $source] + $wire_delay * $length}]
        set cost [expr {abs($foretold - $target) + $macro_clock_wire_price * $length}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best $source
            set best_foretold $foretold
        }
    }
    rewire $select [$best getNet]
    puts [format "scan clock: %s takes it from the net of %s, %.1f ps foretold for %.1f" [clean_name $inst] \
        [clean_name [[[$best getNet] getFirstOutput] getInst]] $best_foretold $target]
}

# POST-TREE CONSTRAINTS
time_modes 0

# REPAIR
detailed_placement
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin $setup_margin

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold repair: $hold_buffers buffers added after the tree"
set channel [open $build/cts_hold.txt w]
puts $channel "hold_buffers $hold_buffers"
close $channel
buffer_lost_ports

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/cts.odb
write_def $build/cts.def
