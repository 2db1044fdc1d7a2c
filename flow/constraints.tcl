read_sdc constraints/$level.func.sdc

# The flow leaves scan_en free, so that shift paths get hold repair and scan_en a buffer tree.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en moves only between shift and capture, many cycles apart, so the flow gives its paths
# four core cycles for setup and keeps hold at the launch edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# At the top scan_en also reaches the ring's flip-flops, where the crossing's bound of one core
# period would take precedence over the multicycle path and count the tree's latency against
# it. The same four core cycles are given there as a bound of its own.
set core_period [get_property [get_clocks clk] period]
foreach clock [get_clocks -quiet ring_clk] {
    set_max_delay [expr {4 * $core_period}] -from [get_ports scan_en] -to $clock
}

# STREAM INPUTS AGAINST THE WHOLE MACRO
# The budgets count from the mean clock arrival of the level's registers. At the top the views
# hide the blocks' registers, which are most of the macro's and lie later on the tree, so the
# top's own mean comes earlier than the macro's, which flat timing takes. Outside the views,
# the flow holds the stream inputs' setup to whichever of the two edges comes later, so that
# both the top alone and the flat macro meet the budget. The final report keeps the budgets
# as sign-off reads them.
source flow/register_arrival.tcl
set stream_for_macro [expr {[info exists ::clock_tree_built] && $::clock_tree_built
    && !([info exists ::timing_view] && $::timing_view) && !([info exists ::signoff_budgets] && $::signoff_budgets)}]
if {$stream_for_macro} {
    stream_budget_for_macro
}

# WIRES
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops drop analysis of the top's mesh.
if {[lsearch -exact {M8 M9} $supply_top_layer] >= 0} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
