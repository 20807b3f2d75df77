set from_db $::env(FLOW_BUILD)/floorplan.odb
source [file dirname [info script]]/setup.tcl

# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both store the
# inverted data on QN, so the swap keeps the function while SE is low. SE
# takes scan_en, and SI takes the flop's own QN until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
    set name [$inst getName]
    set plain 0
    foreach pattern $scan_keep_plain {
        if {[string match $pattern [string map {\\ {}} $name]]} { set plain 1 }
    }
    if {$plain} {
        incr kept
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept plain"

# CLOCK GATE TEST ENABLES
# Synthesis ties SE low on the clock gates that it infers, so the registers
# behind them would shift only while their functional enable is high. Each
# such SE takes scan_en, and its tie cell goes once nothing else uses it.
set opened 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || $net eq $scan_enable} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    dict set ties $net [$driver getInst]
    incr opened
}
dict for {net tie} $ties {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan swap: $opened clock gates take scan_en on SE"

# Every clock gate must now open with scan_en.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "clock gate [$inst getName] does not take scan_en on SE"
    }
}

# Flops that no scan twin matches stay out of the chains and are listed.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} { puts "scan swap: plain flop [$inst getName] ($master_name)" }
}

write_db $build/scan.odb
