read_sdc constraints/$level.func.sdc

# The flow leaves scan_en free, so that shift paths get hold repair and scan_en a buffer tree.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en moves only between shift and capture, many cycles apart, so the flow gives its paths
# four core cycles for setup and keeps hold at the launch edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# WIRES
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops drop analysis of the top's mesh.
if {[lsearch -exact {M8 M9} $supply_top_layer] >= 0} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
