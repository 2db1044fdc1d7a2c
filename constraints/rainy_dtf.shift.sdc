# CLOCKS
# Both clock ports shift at 100 MHz. Every chain stays within one clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds scan_en high, so every flip-flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs inside the tiles have only a typical view, so their delays are derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */fakeregfile_64x64]

# INTERFACES
# The ring ports keep half the shift period outside.
set ring_port_delay 5000
source [file join [file dirname [info script]] rainy_dtf.ports.sdc]
