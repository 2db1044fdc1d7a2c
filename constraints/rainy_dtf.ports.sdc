source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# RING CROSSING
# ring_clk and clk are asynchronous. Each path between them ends at a synchronizer or at a
# register that a synchronized request holds, so it is bounded by one core period and has
# no hold check.
set_max_delay 712.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 712.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RESETS
# Both reset ports can change at any time. Each passes a synchronizer of its own domain, on
# its fall as on its rise, before it reaches any synchronous reset, so it is bounded like the
# crossing and has no hold check.
set_max_delay 712.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_port_delay -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# DRIVERS AND LOADS
# Timing views are written without the driver, whose delay would otherwise sit in every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# STREAM
set stream [get_ports {in_valid in_first in_last in_keep[*] in_data[*]}]
set stream_budget 290
set_input_delay {*}$core -max $stream_budget $stream
set_input_delay {*}$core -min 0 $stream

# RESULTS
set results [get_ports {out_valid out_last out_drop out_data[*]}]
set_output_delay {*}$core -max 320 $results
set_output_delay {*}$core -min 0 $results

# RING
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring -max $ring_port_delay $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_port_delay [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# SCAN
# Chains 0 to 18 shift on clk and chain 19 on ring_clk. They take the stream's budgets.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 290 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 320 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max $ring_port_delay [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max $ring_port_delay [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]
