source [file dirname [info script]]/settings.tcl
read_db $::env(FLOW_BUILD)/final/llx_port.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]

# NOTCH
# The keep-outs over the notch only held the block's own placer and router
# out of it. They are left out of the abstract, which would otherwise block
# the notch on every layer for the decoder that the chip places there.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $notch_left && [$box yMin] >= $notch_bottom} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $notch_left && [$box yMin] >= $notch_bottom} {
        odb::dbBlockage_destroy $blockage
    }
}

# ABSTRACT
# The block's shapes, merged and grown layer by layer, so that the chip can
# route in the notch and meet the supply pins on M8 and M9.
write_abstract_lef $::env(HANDOFF)/llx_port.lef
