set corners {SS FF}
source flow/setup.tcl
read_db build/$level/place.odb
source flow/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# TREE
# The SRAM's clock pins sit behind two clock gates of their own, which the builder balances
# as gated branches of the register tree.
hook_build_tree $clock_buffers $clock_root_buffer $clock_max_skew

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source flow/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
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
