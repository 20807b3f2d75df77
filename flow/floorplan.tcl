source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design llx_port
read_sdc $::env(SDC_FUNC)

# OUTLINE
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# NOTCH
# Rows that reach into the notch end one core margin short of its left edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_limit_x [expr {round(($notch_x - $core_margin) * $dbu)}]
set row_limit_y [expr {round(($notch_y - $core_margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_limit_y} continue
    set site_master [$row getSite]
    set site_width [$site_master getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set count [expr {($row_limit_x - $origin_x) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $count $site_width
}

set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $notch_left $notch_bottom $die_right $die_top

# Nothing of the block is drawn in the notch on any metal, so the neighbour
# that sits there sees the block as an L. The keep-out leaves its clearance
# only on the pin layer of each edge. Where every layer had it, the router ran
# wires of 217 nets along both edges inside the notch and left 25 violations
# at the corner.
set clearance [expr {round($notch_clearance * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set left_gap [expr {[$layer getName] eq $notch_pin_layer_horizontal ? $clearance : 0}]
    set bottom_gap [expr {[$layer getName] eq $notch_pin_layer_vertical ? $clearance : 0}]
    odb::dbObstruction_create $block $layer [expr {$notch_left + $left_gap}] \
        [expr {$notch_bottom + $bottom_gap}] $die_right $die_top
}

# TIE CELLS
# Synthesis shares one tie cell of each kind: give every load its own.
repair_tie_fanout -separation 1.0

write_db $build/floorplan.odb
write_def $build/floorplan.def
