set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF)
set lib_dir $platform/lib/NLDM

read_db $build/final/llx_port.odb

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
write_spef $handoff/llx_port.$corner.spef
read_spef $handoff/llx_port.$corner.spef

# CONSTRAINTS
# The functional constraints without set_driving_cell, which the timing
# model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/handoff.tcl]} {
    source $::env(FLOW_HOOKS)/handoff.tcl
}

# TIMING VIEW
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name llx_port_$corner -cell_name llx_port $handoff/llx_port.$corner.lib
