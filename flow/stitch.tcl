set from_db $::env(FLOW_BUILD)/place.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    list $x $y
}

proc pin_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc clean_name {object} {
    string map {\\ {}} [$object getName]
}

# Buffers, inverters and clock gates pass a clock on within its tree, and
# every other driver, the root cells included, starts a tree.
proc passes_clock {inst} {
    global clock_root_cells
    set name [clean_name $inst]
    foreach pattern $clock_root_cells {
        if {[string match $pattern $name]} { return 0 }
    }
    regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]
}

proc passes_data {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Tree of a register: the root cell or port that its clock pin traces back to.
proc clock_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set port [$net get1stBTerm]
            return [expr {$port eq "NULL" ? "unclocked" : [$port getName]}]
        }
        set cell [$driver getInst]
        if {![passes_clock $cell]} { return [clean_name $cell] }
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            set net [input_net $cell]
        }
    }
    return unclocked
}

# Register that drives a pin through buffers and inverters alone, or NULL.
proc driving_register {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set cell [$driver getInst]
        if {[[$cell getMaster] isSequential]} { return $cell }
        if {![passes_data $cell]} { return NULL }
        set net [input_net $cell]
    }
    return NULL
}

# BALANCED SPLIT
# Recursive bisection across the longer side of the items' bounding box, so
# that the groups are compact and their sizes differ by one at most.
# Each item is {x y payload}.
proc split_items {items count} {
    if {$count <= 1} { return [list $items] }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set lower_count [expr {$count / 2}]
    set cut [expr {round(double([llength $items]) * $lower_count / $count)}]
    concat [split_items [lrange $sorted 0 $cut-1] $lower_count] \
        [split_items [lrange $sorted $cut end] [expr {$count - $lower_count}]]
}

# Serpentine through a group in strips across its longer side.
proc serpentine {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set along [expr {$width >= $height ? 0 : 1}]
    set across [expr {1 - $along}]
    set pitch [expr {max(1.0, 2.0 * sqrt(double($width) * $height / [llength $items]))}]
    set origin [expr {$along ? $x0 : $y0}]
    set strips {}
    foreach item $items {
        dict lappend strips [expr {int(([lindex $item $across] - $origin) / $pitch)}] $item
    }
    set order {}
    foreach strip [lsort -integer [dict keys $strips]] {
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index $along [dict get $strips $strip]]
    }
    return $order
}

# SCAN REGISTERS BY TREE
set scan_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend scan_registers [clock_tree $inst] $inst
}
if {[dict size $scan_registers] == 0} {
    error "no scan register found"
}
if {[dict exists $scan_registers unclocked]} {
    error "[llength [dict get $scan_registers unclocked]] scan registers trace to no clock"
}

# A register whose D comes straight from a register of another tree is a
# synchronizer's first stage, or stands like one to the crossing check, so no
# chain may end on it.
set first_stages {}
foreach inst [concat {*}[dict values $scan_registers]] {
    set source [driving_register [$inst findITerm D]]
    if {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} continue
    if {[clock_tree $source] ne [clock_tree $inst]} {
        dict set first_stages $inst 1
    }
}

# FIXED CHAIN END
set chain_end {}
foreach inst [concat {*}[dict values $scan_registers]] {
    if {[string match $scan_chain_end [clean_name $inst]]} { lappend chain_end $inst }
}
if {[llength $chain_end] != 1} {
    error "[llength $chain_end] scan registers match the chain end $scan_chain_end, not one"
}
set end_clocks [lmap clock [get_property [sta::db_to_sta_pin [$chain_end findITerm CLK]] clocks] {get_full_name $clock}]
if {$end_clocks ne "clk_reg"} {
    error "chain end [clean_name $chain_end] is clocked by '$end_clocks', not clk_reg alone"
}
if {[dict exists $first_stages $chain_end]} {
    error "chain end [clean_name $chain_end] is fed straight from another tree"
}

# CHAINS PER TREE
# Every tree gets one chain, and each further chain goes to the tree whose
# chains are longest, so that the longest chain is as short as it can be.
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chain_count }
}
if {$chain_count < [dict size $scan_registers]} {
    error "$chain_count scan inputs for [dict size $scan_registers] clock trees"
}
set chains_of {}
dict for {tree registers} $scan_registers {
    dict set chains_of $tree 1
}
for {set given [dict size $scan_registers]} {$given < $chain_count} {incr given} {
    set longest ""
    set longest_length 0
    dict for {tree registers} $scan_registers {
        set length [expr {double([llength $registers]) / [dict get $chains_of $tree]}]
        if {$length > $longest_length} {
            set longest $tree
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

set chains {}
dict for {tree registers} $scan_registers {
    set items {}
    foreach inst $registers {
        lassign [location [$inst findITerm CLK]] x y
        lappend items [list $x $y $inst]
    }
    foreach group [split_items $items [dict get $chains_of $tree]] {
        set order [lmap item [serpentine $group] {lindex $item 2}]
        # Move the fixed end, or else the last register that is no first
        # stage, to the end.
        set index [lsearch -exact $order $chain_end]
        if {$index < 0} {
            for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
                if {![dict exists $first_stages [lindex $order $index]]} break
            }
        }
        if {$index < 0} {
            error "a chain of tree $tree holds first stages alone"
        }
        set tail [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $tail]]
        lappend chains [list $tree $order]
    }
}

# PORTS
# Chains in the order of their mean height take the port pairs in the order
# of theirs, since every scan port stands on the short outer edge.
proc mean_y {chain} {
    set total 0
    foreach inst [lindex $chain 1] {
        incr total [lindex [location [$inst findITerm CLK]] 1]
    }
    expr {$total / [llength [lindex $chain 1]]}
}
set chains [lmap chain $chains {list [mean_y $chain] {*}$chain}]
set chains [lsort -integer -index 0 $chains]
set scan_ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    lappend scan_ports [list [lindex [pin_location $scan_in] 1] $index $scan_in $scan_out]
}
set scan_ports [lsort -integer -index 0 $scan_ports]

# Each scan port gets its own buffer beside its pin, as every other port has.
set port_master [$db findMaster $port_buffer]
proc port_buffer {name bterm} {
    global block port_master
    set inst [odb::dbInst_create $block $port_master $name]
    lassign [pin_location $bterm] x y
    set x [expr {min($x, [[$block getCoreArea] xMax] - [$port_master getWidth])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# STITCHING
# SDFH holds the complement on QN, so every chain inverts at each stage and
# scan_out gives the shifted data inverted as often as the chain is long.
set report [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain mean tree order
    lassign [lindex $scan_ports $index] pin_y bit scan_in scan_out

    set input_buffer [port_buffer scan_in_buffer_$bit $scan_in]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block scan_chain_${bit}_in]
    [$input_buffer findITerm Y] connect $net
    foreach inst $order {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The scan output was tied low: the tie cell goes, a buffer from the
    # chain's last register takes its place.
    set old_net [$scan_out getNet]
    foreach iterm [$old_net getITerms] {
        set cell [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$cell getMaster] getName]]} {
            odb::dbInst_destroy $cell
        }
    }
    set output_buffer [port_buffer scan_out_buffer_$bit $scan_out]
    [$output_buffer findITerm A] connect $net
    [$output_buffer findITerm Y] connect $old_net

    puts $report "chain $bit [$scan_in getName] [$scan_out getName] tree $tree length [llength $order]"
    foreach inst $order {
        puts $report "  [clean_name $inst]"
    }
    puts "scan stitch: chain $bit from [$scan_in getName] to [$scan_out getName], [llength $order] registers on $tree"
    incr index
}
close $report
puts "scan stitch: [dict size $first_stages] registers fed straight from another tree kept off the chain ends"
puts "scan stitch: the register side's chain ends on [clean_name $chain_end]"

# Each SI was tied to its register's own QN until now: none may be left.
foreach inst [concat {*}[dict values $scan_registers]] {
    set net [[$inst findITerm SI] getNet]
    if {$net eq [[$inst findITerm QN] getNet]} {
        error "[clean_name $inst] is left out of every chain"
    }
}

# SCAN ENABLE TREE
# The scan enable reaches every scan register, and the repairs of the placement
# left it chains of buffers and inverter pairs. These go, and a tree is built
# bottom up: the enable pins in compact groups of at most scan_enable_fanout,
# a buffer at the middle of each, then the buffers in groups likewise, until
# one group is left for the port. The root clock gates are held untouched and
# stay on the port's net.
set scan_enable_fanout 24
set scan_enable_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]
set pending [list $scan_enable 0]
set sinks {}
set removed 0
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[passes_data $cell] && ![$cell isDoNotTouch]} {
            set next [output_net $cell]
            set parity [expr {$inverted ^ [string match INV* [[$cell getMaster] getName]]}]
            odb::dbInst_destroy $cell
            incr removed
            if {$next ne "NULL"} { lappend pending $next $parity }
        } elseif {$inverted} {
            error "[clean_name $cell] takes the scan enable inverted"
        } elseif {![$cell isDoNotTouch]} {
            lappend sinks $iterm
        } elseif {$net ne $scan_enable} {
            $cell setDoNotTouch 0
            $iterm disconnect
            $iterm connect $scan_enable
            $cell setDoNotTouch 1
        }
    }
    if {$net ne $scan_enable} { odb::dbNet_destroy $net }
}

set level 0
set loads [lmap iterm $sinks {list {*}[location $iterm] $iterm}]
while {[llength $loads] > $scan_enable_fanout} {
    incr level
    set groups [split_items $loads [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]]
    set loads {}
    set number 0
    foreach group $groups {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        set buffer [odb::dbInst_create $block $scan_enable_buffer scan_enable_buffer_${level}_$number]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_enable_${level}_$number]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend loads [list $x $y [$buffer findITerm A]]
        incr number
    }
}
foreach item $loads {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $scan_enable
}
puts "scan enable: $removed repair buffers removed, [llength $sinks] pins under a tree of $level levels"

# LEGALIZATION AND REPAIR
# The scan ports' nets run across the block, so they are buffered like any
# other long net.
detailed_placement
estimate_parasitics -placement
repair_limits
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/stitch.odb
write_def $build/stitch.def
write_verilog $build/stitch.v
