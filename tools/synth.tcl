lassign $argv file_list sdc_file out_dir crc_slots
set units {llx_clocks llx_regs llx_rx_path llx_rxbuf llx_ana_if llx_gen_if llx_txbuf llx_script llx_tx_path llx_capture}
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count 4

# SLOW CORNER LIBRARIES
# Standard cells come first, since the first library sets the time unit (ps);
# the memories, in ns, come last.
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops come only from the swap after the
# floorplan. The small xp and x1p cells are hard to reach in routing.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* DFFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# REGISTERS
# Registers stay as written, one for one and never complemented, so that the
# RTL checks and the scan swap find them by name. Every memory stays, also one
# whose read port is left open, since the floorplan places all of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
# The units keep their boundaries, so that each cell's name starts with its unit.
set_flatten_separator /
set_keep_hierarchy $units
set sources {}
set channel [open $file_list]
foreach line [split [string trim [read $channel]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend sources $line
}
close $channel
read_rtl -top llx_port -parameter CRC_SLOTS=$crc_slots {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# CLOCK GATES
# Registers loaded under an enable get a kit clock gate in place of a hold multiplexer.
set_clock_gating -cells ICGx2_ASAP7_75t_L

# The inner stages and the hints guide the equivalence check and leave the
# netlist as it is.
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/llx_port.v
write_hints $out_dir/hints
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_design_area > $out_dir/area.rpt
