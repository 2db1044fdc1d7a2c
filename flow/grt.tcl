set corners {SS FF}
source flow/setup.tcl
read_db build/$level/cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set overflow_report build/$level/reports/grt_overflow.rpt
file mkdir [file dirname $overflow_report]
file delete -force $overflow_report
global_route -verbose -congestion_report_file $overflow_report

# TREE ON GLOBAL ROUTES
# The routed clock wires are slower than the tree's own estimate, and more so across the top's
# long strip than to the tiles' pins, so the tree is evened out again before repair.
estimate_parasitics -global_routing
hook_even_tree $clock_max_skew

# TIMING REPAIR
estimate_parasitics -global_routing
if {$stream_for_macro} { stream_budget_for_macro }
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -verbose -congestion_report_file $overflow_report
estimate_parasitics -global_routing

# ANTENNAS
# The kit has no diode cell, so violations are mended with metal bridges alone.
repair_antennas -jumper_only
set antenna_count [check_antennas -report_file build/$level/reports/grt_antenna.rpt]
puts "grt: $antenna_count antenna violations"

write_db build/$level/grt.odb
write_def build/$level/grt.def

set stage grt
source flow/report_stage.tcl
source flow/report_clock.tcl

# ENTRY TO DETAILED ROUTING
# A layout that misses setup by far at global routing is not worth a detailed route.
set worst [worst_slack -max]
if {$worst < $route_entry_slack} {
    error "global route misses setup by [expr {-$worst}] ps, beyond the [expr {-$route_entry_slack}] ps that detailed routing may start from"
}
