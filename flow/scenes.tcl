# FAST CORNER
# Each slow-corner cell library that setup.tcl has read gets its fast twin.
# The memories have one view, which serves both corners.
set slow_libraries [lmap library [get_libs *] {get_full_name $library}]
set fast_libraries {}
foreach flavour $vt_flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        set known [lmap library [get_libs *] {get_full_name $library}]
        read_liberty [string map {_SS_ _FF_} [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
        foreach library [get_libs *] {
            set name [get_full_name $library]
            if {$name ni $known} { lappend fast_libraries $name }
        }
    }
}
lappend fast_libraries {*}$memories

# MODES
# Behind the tree both modes are timed, each at SS for setup and FF for hold,
# so that repairs see the shift paths too. Port budgets count from the mean
# arrival at the port registers once the tree is built.
proc time_modes {{functional_scenes 1}} {
    global slow_libraries fast_libraries
    set ::clock_tree_built 1
    set ::scan_enable_cases {func 0 shift 1}
    set_mode func
    if {$functional_scenes} {
        define_scene SS -mode func -liberty $slow_libraries
        define_scene FF -mode func -liberty $fast_libraries
    }
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    set_mode shift
    define_scene shift_SS -mode shift -liberty $slow_libraries
    define_scene shift_FF -mode shift -liberty $fast_libraries
    read_sdc $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    set_mode func
}

proc report_scenes {} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    foreach scene {SS FF shift_SS shift_FF} {
        report_checks -path_delay min_max -scene $scene -format end -group_path_count 1
    }
}

# EXTRACTION
# The timer takes extracted parasitics only through a SPEF, read for each
# scene. Extraction stops on shorts, which the final checks count: timing then
# falls back on the global routes, and the proc says so.
proc extracted {spef {scenes {SS FF shift_SS shift_FF}}} {
    global platform
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        puts "timing from global routes: no extraction ($message)"
        estimate_parasitics -global_routing
        return 0
    }
    write_spef $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
    return 1
}
