set from_db $::env(FLOW_BUILD)/scan.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Macro origins snap vertically to the M4 pitch, so that the pins of both
# orientations are on M4 tracks, and across so that the pin column stands
# half a pitch off the M5 tracks. With the pins on an M5 track the router
# dropped vias on the register files' pins that broke spacing to their own
# M4 supply bars; half a pitch off, it leaves each pin on M4 first. Origins
# snap away from the edge that they are measured from.
proc snap {value grid direction {offset 0.0}} {
    set steps [expr {($value - $offset) / $grid}]
    set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$offset + $steps * $grid}
}

set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_step [expr {double($m5_step) / $dbu}]
set m5_origin [expr {double($m5_origin) / $dbu + $m5_step / 2}]
set pin_inset 0.012

# Origin of a macro whose pin column, pin_inset inside its left (R0) or right
# (MY) edge, lies midway between M5 tracks, nearest to x away from the start
# edge.
proc on_track {x width orient direction} {
    global m5_origin m5_step pin_inset
    set pin [expr {$orient eq "R0" ? $x + $pin_inset : $x + $width - $pin_inset}]
    set pin [snap $pin $m5_step $direction $m5_origin]
    expr {$orient eq "R0" ? $pin - $pin_inset : $pin - $width + $pin_inset}
}

# MIRRORED PAIRS
# A pair is an MY macro (pins on its right edge) and an R0 macro (pins on its
# left edge) with the pin channel between them. Pairs follow each other at
# pair_gap, to the right of the start edge for step +1, to the left for -1.
proc place_pairs {instances start_x bottom_y step channel} {
    global pair_gap dbu last_edge last_bottom
    set y [snap $bottom_y 0.048 -1]
    set edge $start_x
    foreach {left right} $instances {
        set width [expr {double([[$left getMaster] getWidth]) / $dbu}]
        if {$step > 0} {
            set x [on_track $edge $width MY +1]
            set partner_x [on_track [expr {$x + $width + $channel}] $width R0 +1]
            set edge [expr {$partner_x + $width + $pair_gap}]
        } else {
            set partner_x [on_track [expr {$edge - $width}] $width R0 -1]
            set x [on_track [expr {$partner_x - $channel - $width}] $width MY -1]
            set edge [expr {$x - $pair_gap}]
        }
        place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
        place_macro -macro_name [$right getName] -location [list $partner_x $y] -orientation R0
    }
    set last_edge $edge
    set last_bottom $y
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# PLACEMENT BY GROUP
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set placed 0
foreach group $macro_groups {
    lassign $group patterns start_expression bottom_expression step channel
    set channel [expr {$channel eq "" ? $pin_channel : [expr $channel]}]
    set instances {}
    foreach pattern $patterns {
        set matches {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend matches $inst }
        }
        if {[llength $matches] == 0 || [llength $matches] % 2} {
            error "macro pattern $pattern matches [llength $matches] macros, not whole pairs"
        }
        lappend instances {*}[lsort -command compare_names $matches]
    }
    set height [expr {double([[[lindex $instances 0] getMaster] getHeight]) / $dbu}]
    place_pairs $instances [expr $start_expression] [expr $bottom_expression] $step $channel
    incr placed [llength $instances]
}

set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr total
        $inst setPlacementStatus FIRM
    }
}
if {$placed != $total} {
    error "$placed of $total macros placed: the groups leave some out or name some twice"
}

# REGISTER FILE PIN COLUMNS
# M5 is kept off the register files' pin columns. The router otherwise drops
# vias onto the pins from M5 tracks over the column, and the M4 patch under
# each via reaches the file's own supply bars 0.024 um inside the pins: 44
# violations at the receive files in full pass 5. Each pin is then entered
# on M4 from the channel.
set keepout [expr {round($regfile_pin_keepout * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    odb::dbObstruction_create $block $m5 [expr {$edge - $keepout}] [$box yMin] [expr {$edge + $keepout}] [$box yMax]
}

# CLOCK ROOTS
# The scan clock select, the link root buffer and the two divider gates stay
# together in a small region at the notch corner, where clk_link enters, so
# that the three trees start from one point.
set root_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $clock_root_cells {
        if {[string match $pattern $name]} { lappend root_cells $inst }
    }
}
if {[llength $root_cells] == 0} {
    error "no clock root cell matches $clock_root_cells"
}
set corner_x [expr {round(($notch_x - $core_margin) * $dbu)}]
set corner_y [expr {round(($notch_y - $core_margin) * $dbu)}]
set reach [expr {round($clock_root_reach * $dbu)}]
set region [odb::dbRegion_create $block clock_roots]
odb::dbBox_create $region [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] $corner_x $corner_y
set group [odb::dbGroup_create $region clock_roots]
foreach inst $root_cells {
    $group addInst $inst
    $inst setDoNotTouch 1
}
puts "clock roots: [llength $root_cells] cells held within $clock_root_reach um of the notch corner"

# Halo: no rows, and so no cells, within macro_halo of a macro. Row pieces
# under 14 um would get no tap, so they go too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_db $build/macros.odb
write_def $build/macros.def
