set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set lib_dir $platform/lib/NLDM
set vt_flavours {R L SL}
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

source [file dirname [info script]]/settings.tcl

# VIEWS
# Physical views are read only for a new design, since a database holds its own.
if {![info exists from_db]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach memory $memories {
        read_lef $platform/lef/$memory.lef
    }
} else {
    read_db $from_db
}

# Slow corner only until the tree is built.
foreach flavour $vt_flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
}

source [file dirname [info script]]/repairs.tcl
