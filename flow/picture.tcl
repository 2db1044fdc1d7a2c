set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
source flow/${level}_settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach block $hard_blocks {
    read_lef build/$block/$block.lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
