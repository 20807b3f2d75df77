# REPAIRS SHARED BY THE STAGES

# Ports that keep no buffer of their own: the clocks, whose trees start at
# the port, and the scan controls, which every mode holds constant.
set unbuffered_ports {clk_link clk_reg scan_clk scan_en scan_mode}

# The value that each timed mode gives scan_en and scan_mode by case
# analysis. Before the tree only the functional constraints are read, with no
# mode of their own (an empty name); time_modes sets both modes.
set scan_enable_cases {{} 0}

# Electrical repair. Every mode holds scan_en and scan_mode constant, so the
# timer gives their nets no slew that the repair would see, while sign-off
# judges their slew in each mode: the scan enable tree, and the select nets of
# the clock muxes, which the tree builder's clones of a select cell load (full
# pass 8 left 0.393 ns at five pins of the register clock's select). The
# ports are freed while slew, load and fanout are repaired, and held again
# after.
proc repair_limits {} {
    global scan_enable_cases slew_margin cap_margin
    set ports [get_ports {scan_en scan_mode}]
    dict for {mode value} $scan_enable_cases {
        if {$mode ne ""} { set_mode $mode }
        unset_case_analysis $ports
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    dict for {mode value} $scan_enable_cases {
        if {$mode ne ""} { set_mode $mode }
        set_case_analysis $value $ports
    }
    if {[dict exists $scan_enable_cases func]} { set_mode func }
}

# Port buffers. Setup repair may take out the buffer that buffer_ports put
# on an input (the link reset lost its own in full pass 3). An input whose
# net reaches any cell other than a buffer or an inverter, which repairs put
# there in pairs, gets a new buffer after the port.
proc buffer_lost_ports {} {
    global port_buffer unbuffered_ports
    set block [ord::get_db_block]
    set added {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $unbuffered_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} { set bare 1 }
        }
        if {$bare} {
            insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer
            lappend added [$bterm getName]
        }
    }
    puts "port buffers restored: [llength $added] [lrange $added 0 9]"
}
