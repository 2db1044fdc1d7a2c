set corners {SS FF}
source flow/setup.tcl
read_db build/$level/place.odb
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# CLOCK GATES
# A gate that drives registers alone is sized to their number, so that one level of buffers
# below it serves them. The gates are instantiated at the smallest size.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set registers 0
    set other 0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
            incr registers
        } else {
            incr other
        }
    }
    if {$other > 0 || $registers == 0} continue
    foreach {most master} $clock_gate_sizes {
        if {$registers <= $most} break
    }
    replace_cell $gate $master
}

# CLOCK GROUPS
# At the top the registers are clocked by what they talk to (doc/floorplan.rst, Clock trees):
# the groups are found by their paths to the blocks and to the ports.
if {[llength $clock_group_offsets]} {
    source flow/clock_groups.tcl
    set blocks {}
    foreach master $hard_blocks {
        lappend blocks {*}[get_cells -filter "ref_name == $master"]
    }
    set ports [port_registers]
    set write [register_cells [get_fanin -to [block_data_pins $blocks input] -startpoints_only -flat]]
    set read {}
    set read_ports {}
    foreach register [register_cells [get_fanout -from [block_data_pins $blocks output] -endpoints_only -flat]] {
        if {[lsearch -exact $write $register] >= 0} continue
        if {[lsearch -exact $ports $register] >= 0} {
            lappend read_ports $register
        } else {
            lappend read $register
        }
    }
    set others {}
    foreach register [all_registers -clock [get_clocks clk] -edge_triggered] {
        if {[get_property $register is_macro] || [lsearch -exact $read $register] >= 0} continue
        lappend others $register
    }
    # Before the tree every ungated register hangs on the clock's one net, so each gets a lead
    # of its own.
    set lead_entries [clock_group_entries $others 1]
    set probes [lmap entry $lead_entries {lindex $entry 1}]
    set lead [insert_lead $lead_entries $clock_lead_buffers]
}

# TREE
# The SRAM's clock pins sit behind two clock gates of their own, which the builder balances
# as gated branches of the register tree.
hook_build_tree $clock_buffers $clock_root_buffer $clock_max_skew

# GROUP OFFSETS
if {[llength $clock_group_offsets]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    remove_lead $lead $probes
    set entries [dict create write [clock_group_entries $write] read [clock_group_entries $read] \
        read_ports [clock_group_entries $read_ports]]
    set gate_sizes [lsort -unique [concat ICGx1_ASAP7_75t_L [dict values $clock_gate_sizes]]]
    dict for {name target} $clock_group_offsets {
        build_clock_offset $name [dict get $entries $name] $target $gate_sizes $clock_offset_buffers
    }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source flow/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
if {$stream_for_macro} { stream_budget_for_macro }
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

write_db build/$level/cts.odb
write_def build/$level/cts.def
write_verilog build/$level/cts.v

set stage cts
source flow/report_stage.tcl
source flow/report_clock.tcl
