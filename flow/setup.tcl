set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
# A stage that repairs both corners sets its corners before it sources this file. A view
# takes its one corner from the environment.
if {![info exists corners]} {
    set corners SS
    if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
        set corners $::env(CORNER)
    }
}
set corner [lindex $corners 0]
source flow/${level}_settings.tcl

# The steps that the tool performs with commands of its own come from the make include's hooks.
# Sessions that only time a saved stage need none.
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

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
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach corner_name $corners {
    set scene {}
    if {[llength $corners] > 1} {
        set scene [list -corner $corner_name]
    }
    foreach vt $library_vts {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner_name}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner_name}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
    }
    # The SRAM has one typical view, which serves every corner under its own derate.
    read_liberty {*}$scene $lib_dir/fakeregfile_64x64.lib
    foreach block $hard_blocks {
        read_liberty {*}$scene build/$block/${block}_[string tolower $corner_name].lib
    }
}

set_dont_use $dont_use
