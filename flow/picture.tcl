set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells.
set resolution 0.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file normalize $::env(PICTURE_PNG)]
