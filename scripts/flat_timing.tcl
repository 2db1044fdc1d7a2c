set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set tile $::env(FLAT_TILE)
source flow/${top}_settings.tcl

# LIBRARIES
# Only cells and the SRAM are read. The tile's own views must stay out, or it links as a
# leaf cell and not as its netlist.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $library_vts {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# NETLISTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

# CONSTRAINTS
# Before the tree the clocks stay ideal, as in the flow. Behind a tree they are propagated,
# and the port budgets follow it.
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
set copies [get_cells -filter "ref_name == $tile"]
foreach instance $copies {
    read_spef -path [get_full_name $instance] $::env(FLAT_TILE_SPEF)
}
report_parasitic_annotation
puts "flat nets [llength [get_nets -hierarchical *]]"

# RESULTS
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} >> $::env(FLAT_REPORT)
puts "flat copies [llength $copies]"
puts "flat setup_wns [sta::format_time [sta::worst_slack_cmd max] 2]"
puts "flat setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 2]"
puts "flat hold_wns [sta::format_time [sta::worst_slack_cmd min] 2]"
puts "flat hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 2]"
