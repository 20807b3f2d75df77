set from_db $::env(FLOW_BUILD)/pins.odb
source [file dirname [info script]]/setup.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under every row, M5 and M6 straps, and the M8 and M9 mesh
# that carries the block's supply pins, where the chip's grid meets it. M6
# and M8 both run across, so sparse M7 straps under the M9 straps join them.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $mesh_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# From M6 up, the vias keep the cut pitch that the design rules ask, wider
# than the via generator's own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# MACRO GRID
# The memories' supply pins are M4 bars across their width. M5 straps cross
# every memory at half the core pitch and drop onto each bar.
define_pdn_grid -name memories -macro -cells $memories -halo [list $memory_grid_halo $memory_grid_halo]
add_pdn_stripe -grid memories -layer M5 -width $m5_width -spacing $m5_spacing -pitch $memory_m5_pitch -offset $memory_m5_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_db $build/grid.odb
write_def $build/grid.def
