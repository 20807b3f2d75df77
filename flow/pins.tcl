set from_db $::env(FLOW_BUILD)/macros.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]

# PCS BUS ORDER
# Bytes stay together: the eight data bits of byte i, then its control flag.
proc byte_order {data control} {
    set names {}
    for {set byte 0} {$byte < 64} {incr byte} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend names "${data}\[[expr {8 * $byte + $bit}]\]"
        }
        lappend names "${control}\[$byte\]"
    }
    return $names
}

# NOTCH EDGE PINS
# The router's pin placer serves only the die edges, so the pins on the
# notch's inner edges are placed here, in order and on the layer's tracks,
# with their outer end on the notch edge.
proc place_row {names layer from to fixed side} {
    global block dbu tech notch_pin_length
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$side eq "below"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set first [expr {int(ceil(($from * $dbu - $origin) / double($step)))}]
    set last [expr {int(floor(($to * $dbu - $origin) / double($step)))}]
    set tracks_per_pin [expr {($last - $first) / [llength $names]}]
    if {$tracks_per_pin < 2} {
        error "[llength $names] pins do not fit on $layer between $from and $to um"
    }
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set index 0
    foreach name $names {
        set track [expr {$first + $tracks_per_pin / 2 + $index * $tracks_per_pin}]
        set along [expr {($origin + $track * $step) / double($dbu)}]
        if {$side eq "below"} {
            set location [list $along [expr {$fixed - $notch_pin_length / 2}]]
            set size [list $width $notch_pin_length]
        } else {
            set location [list [expr {$fixed - $notch_pin_length / 2}] $along]
            set size [list $notch_pin_length $width]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

set receive [list clk_link pcs_rx_valid {*}[byte_order pcs_rx_data pcs_rx_ctrl]]
place_row $receive $notch_pin_layer_vertical [expr {$notch_x + $core_margin}] \
    [expr {$die_width - $core_margin}] $notch_y below

set transmit [list pcs_tx_req pcs_tx_valid {*}[byte_order pcs_tx_data pcs_tx_ctrl]]
place_row $transmit $notch_pin_layer_horizontal [expr {$notch_y + $core_margin}] \
    [expr {$die_height - $core_margin}] $notch_x left

# OUTER EDGE PINS
# The generator enters on the long bottom edge left of gen_ana_split, the
# analyzer leaves right of it, and the slow ports share the short right edge
# of the bottom arm. No pin goes on the left edge, the top edge or the
# notch's outer edges.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set_io_pin_constraint -pin_names [ports gen_*] -region bottom:0-$gen_ana_split
set_io_pin_constraint -pin_names [ports ana_*] -region bottom:$gen_ana_split-$die_width
set_io_pin_constraint -pin_names [ports {cap_* reg_* div_* scan_* clk_reg rst_link_n rst_reg_n}] \
    -region right:0-$notch_y

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $core_margin \
    -exclude left:* -exclude top:* -exclude right:$notch_y-$die_height

write_db $build/pins.odb
write_def $build/pins.def
