source [file dirname [info script]]/settings.tcl
set report_file $::env(CONGESTION_REPORT)
set route_log $::env(CONGESTION_LOG)
read_db $::env(CONGESTION_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# REGIONS
# The elbow is the square where the arms meet, around the notch corner. A
# macro channel is the space between two macros of one row, at most
# channel_reach apart.
set elbow [list [expr {$notch_x - 88.0}] [expr {$notch_y - 13.0}] [expr {$notch_x + 12.0}] [expr {$notch_y + 62.0}]]
set channel_reach 12.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc inside {x y box} {
    lassign $box left bottom right top
    expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}
}

proc region_of {x y} {
    global elbow macro_boxes channel_reach notch_y
    if {[inside $x $y $elbow]} { return elbow }
    foreach box $macro_boxes {
        if {[inside $x $y $box]} { return "over macros" }
    }
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$y < $bottom || $y >= $top || $x < $right || $x >= $right + $channel_reach} continue
        foreach other $macro_boxes {
            lassign $other other_left other_bottom other_right other_top
            if {$other_left >= $right && $other_left <= $x + $channel_reach && $y >= $other_bottom && $y < $other_top} {
                return "macro channels"
            }
        }
    }
    if {$y >= $notch_y} { return "left arm" }
    return "bottom arm"
}

# OVERFLOW BY REGION
# Each entry of the report is one gcell edge over its adjusted capacity, with
# its direction, and congestion is the usage beyond that capacity.
set stream [open $report_file]
set text [read $stream]
close $stream
set pattern {violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
set entries 0
set total 0
set by_direction [dict create]
set by_region [dict create]
set entries_by_region [dict create]
foreach {match direction capacity usage congestion x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    set region [region_of [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    dict incr by_direction $direction $congestion
    dict incr by_region $region $congestion
    dict incr entries_by_region $region
    incr total $congestion
    incr entries
}
if {$entries != [regexp -all {violation type:} $text]} {
    error "congestion: only $entries of the [regexp -all {violation type:} $text] entries of $report_file are readable"
}

# OVERFLOW BY LAYER
# The report gives no layer. The route log holds the final table of the
# first global route, which -verbose prints.
set stream [open $route_log]
set log [read $stream]
close $stream
set table_start [string first "Final congestion report:" $log]
if {$table_start < 0} {
    error "congestion: $route_log holds no final congestion table of the global route"
}
set by_layer [dict create]
foreach line [lrange [split [string range $log $table_start end] "\n"] 3 end] {
    if {[string match ---* $line]} break
    if {[regexp {^(M\d+)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $line match layer overflow]} {
        dict set by_layer $layer $overflow
    } else {
        error "congestion: unreadable line in the congestion table: $line"
    }
}

# HOLD BUFFERS
set regions {elbow "macro channels" "over macros" "left arm" "bottom arm"}
set hold_by_region [dict create]
set hold_total 0
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict incr hold_by_region [region_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr hold_total
}

# REPORT
puts [format "%-16s %10s" layer overflow]
foreach layer [lsort -dictionary [dict keys $by_layer]] {
    puts [format "%-16s %10d" $layer [dict get $by_layer $layer]]
}
puts ""
puts [format "%-16s %10s" direction overflow]
foreach direction [lsort [dict keys $by_direction]] {
    puts [format "%-16s %10d" [string tolower $direction] [dict get $by_direction $direction]]
}
puts ""
puts [format "%-16s %10s %10s %12s" region entries overflow "hold buffers"]
foreach region $regions {
    set count [expr {[dict exists $entries_by_region $region] ? [dict get $entries_by_region $region] : 0}]
    set sum [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]
    set hold [expr {[dict exists $hold_by_region $region] ? [dict get $hold_by_region $region] : 0}]
    puts [format "%-16s %10d %10d %12d" $region $count $sum $hold]
}
puts [format "%-16s %10d %10d %12d" total $entries $total $hold_total]
lassign $elbow left bottom right top
puts [format "elbow: x %.1f to %.1f um, y %.1f to %.1f um" $left $right $bottom $top]
