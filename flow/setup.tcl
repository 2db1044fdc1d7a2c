set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
source flow/${level}_settings.tcl

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
foreach block $hard_blocks {
    read_lef build/$block/$block.lef
}

# TIMING LIBRARIES
set lib_dir $platform/lib/NLDM
foreach vt $library_vts {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has one typical view, which serves every corner under its own derate.
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach block $hard_blocks {
    read_liberty build/$block/${block}_[string tolower $corner].lib
}

set_dont_use $dont_use
