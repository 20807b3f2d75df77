source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_BUILD)/final/llx_port.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NOTCH
# The abstract's outline is the bounding box, since the kit's technology LEF
# defines no overlap layer for the L. The notch is therefore blocked on every
# routing and cut layer, so that nothing of the chip's own is placed or
# routed there except the decoder, which the chip places by hand.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# SUPPLY PINS
# The grid gives the supply nets pins on M9 only. The M8 straps become pins
# too, so that the chip's grid can meet the block on either layer.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
                odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            }
        }
    }
    $bpin setPlacementStatus FIRM
}

# ABSTRACT
# The block's shapes, merged and grown layer by layer, with the supply pins
# on M8 and M9.
write_abstract_lef $::env(HANDOFF)/llx_port.lef
