set corner $::env(POWER_CORNER)
set top $::env(POWER_TOP)
set tile $::env(POWER_TILE)

# LIBRARIES
# Both levels' settings are read, because each names the threshold voltages of its own cells.
set vts {}
foreach level [list $tile $top] {
    source flow/${level}_settings.tcl
    foreach vt $library_vts {
        if {$vt ni $vts} {
            lappend vts $vt
        }
    }
}
puts "power corner $corner, libraries [join $vts {, }]"
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $vts {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view alone, which serves every corner.
read_liberty $lib_dir/fakeregfile_64x64.lib

# NETLISTS
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design $top
read_sdc $::env(POWER_SDC)

# PARASITICS
read_spef $::env(POWER_TOP_SPEF)
foreach instance [get_cells -filter "ref_name == $tile"] {
    read_spef -path [get_full_name $instance] $::env(POWER_TILE_SPEF)
}
report_parasitic_annotation
puts "power nets [llength [get_nets -hierarchical *]]"

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# POWER
report_power -digits 4 > $::env(POWER_REPORT)
set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
report_power -instances $leaves -digits 5 -format json > $::env(POWER_INSTANCES)
