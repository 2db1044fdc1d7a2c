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

# WIRES
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops drop analysis of the top's mesh.
if {[lsearch -exact {M8 M9} $supply_top_layer] >= 0} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
