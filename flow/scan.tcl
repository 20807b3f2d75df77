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

# Flops that no scan twin matches stay out of the chains and are listed.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} { puts "scan swap: plain flop [$inst getName] ($master_name)" }
}

write_db $build/scan.odb
