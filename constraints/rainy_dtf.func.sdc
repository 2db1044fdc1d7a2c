# CLOCKS
create_clock -name clk -period 712.7 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds scan shift off, which also leaves the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs inside the tiles have only a typical view, so their delays are derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */fakeregfile_64x64]

# INTERFACES
set ring_port_delay 10000
source [file join [file dirname [info script]] rainy_dtf.ports.sdc]

# SCAN PORTS
# With scan_en low the scan ports carry nothing, yet every chain crosses to the output group at
# the east end. Their setup gets four core cycles and their hold check stays at the launch edge.
set_multicycle_path 4 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 3 -hold -from [get_ports {scan_in[*]}]
set_multicycle_path 4 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 3 -hold -to [get_ports {scan_out[*]}]
