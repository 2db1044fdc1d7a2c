set corners {SS FF}
source flow/setup.tcl
read_db build/$level/grt.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# A route that has not closed within its time is stopped with its violations left, so that a
# run that does not converge ends the stage instead of the pipeline's time.
set reports build/$level/reports
file mkdir $reports
set rules $platform/rcx_patterns.rules
hook_detailed_route $reports/route_drc.rpt $route_time_limit

# TIMING REPAIR ON EXTRACTED WIRES
if {$stream_for_macro} {
    hook_extract_for_timing $rules
    stream_budget_for_macro
}
hook_routed_repair $setup_margin $hold_margin $rules $route_time_limit

write_db build/$level/route.odb
write_def build/$level/route.def

# CHECKS
set violations [hook_route_violations $reports/route_check.rpt]
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
set summary [open $reports/route_checks.txt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary

# The repair leaves its own working parasitics, so the reports extract the routed wires afresh.
hook_extract_for_timing $rules
set stage route
source flow/report_stage.tcl

if {$violations > 0 || $antennas > 0} {
    error "$violations router violations and $antennas antenna violations are left"
}
