set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

read_db $::env(FLOW_BUILD)/final/llx_port.odb

# LIBRARIES
# This corner's cells alone: with a second corner loaded, the fast view
# takes the slow clock-to-output. The slow files name the cell releases, so
# the other corner's files are found from them.
foreach vt {RVT LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        set slow [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
        read_liberty [string map [list _SS_ _${corner}_] $slow]
    }
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
}

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$step eq "views"} {
    set spef $::env(HANDOFF)/llx_port.$corner.spef
} else {
    set spef $work/$step.$::env(HANDOFF_MODE).$corner.spef
}
write_spef $spef
read_spef $spef
if {$step ne "views"} {
    file delete $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

proc worst {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return - }
    format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# SLACK BY CLOCK AND PORT GROUP
# The same figures for the project's constraints and the hand-off's, so
# that the two can be compared line by line.
proc slack_report {path} {
    set channel [open $path w]
    foreach side {max min} {
        puts $channel "worst $side [worst [list -path_delay $side]]"
        puts $channel "tns $side [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
        foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
            puts $channel "clock $clock $side [worst [list -path_delay $side -to [get_clocks $clock]]]"
        }
        foreach {name pattern} {pcs pcs_* div div_* gen gen_* ana ana_* cap cap_* reg reg_* scan scan_*} {
            set inputs [get_ports -quiet -filter "direction == input" $pattern]
            set outputs [get_ports -quiet -filter "direction == output" $pattern]
            set from [expr {[llength $inputs] ? [worst [list -path_delay $side -from $inputs]] : "-"}]
            set to [expr {[llength $outputs] ? [worst [list -path_delay $side -to $outputs]] : "-"}]
            puts $channel "port $name in $side $from"
            puts $channel "port $name out $side $to"
        }
    }
    close $channel
}

switch $step {
    resolve {
        # The port budgets count from the register whose clock arrival is
        # nearest the mean. The helper's choice is written out with that
        # register's arrival, for the hand-off SDC and the chip's own budgets.
        set mode $::env(HANDOFF_MODE)
        set channel [open $work/reference.$mode.$corner.txt w]
        foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
            set words [at_mean_arrival $clock]
            set index [lsearch $words -reference_pin]
            if {$index < 0} { error "no reference pin for $clock" }
            set pin [lindex $words $index+1]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            puts $channel [format "reference %s %s %.3f %.3f %.3f" $clock [get_full_name $pin] \
                $early $late [mean_clock_arrival $clock]]
        }
        close $channel
        write_sdc -digits 6 $work/project.$mode.$corner.sdc
        slack_report $work/slack.project.$mode.$corner.txt
    }
    check {
        set mode $::env(HANDOFF_MODE)
        write_sdc -digits 6 $work/handoff.$mode.$corner.sdc
        slack_report $work/slack.handoff.$mode.$corner.txt
    }
    views {
        report_worst_slack -max
        report_worst_slack -min
        slack_report $work/slack.views.$corner.txt
        set view $::env(HANDOFF)/llx_port.$corner.lib
        write_timing_model -library_name llx_port_$corner -cell_name llx_port $view

        # The memories have a typical view only. The view says in its first
        # lines whether any of its arcs runs through one.
        set memory_pins [get_pins -of_objects [get_cells -filter "is_memory || is_macro"]]
        set through 0
        foreach side {max min} {
            incr through [llength [find_timing_paths -path_delay $side -from [all_inputs] -through $memory_pins]]
            incr through [llength [find_timing_paths -path_delay $side -through $memory_pins -to [all_outputs]]]
        }
        set channel [open $view]
        set text [read $channel]
        close $channel
        set channel [open $view w]
        if {$through} {
            puts $channel "/* Estimate: arcs of this view run through the SRAM macros, whose timing is typical only,"
            puts $channel "   derated by 10% early and late, at the $corner corner of the standard cells. */"
        } else {
            puts $channel "/* No arc of this view runs through an SRAM macro. The macros' typical-only timing enters"
            puts $channel "   only as their clock pins' load on the clock trees, so the insertion in the arcs is an estimate. */"
        }
        puts -nonewline $channel $text
        close $channel
    }
    default {
        error "unknown step $step"
    }
}
