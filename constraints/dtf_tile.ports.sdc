source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# DRIVERS AND LOADS
# Timing views are written without the driver, whose delay would otherwise sit in every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 14 [all_outputs]

# SRAM WRITE
set write_inputs [get_ports {wr_en wr_addr[*] wr_data[*]}]
set_input_delay {*}$outside -max 400 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# JET HANDOFF
set jet_inputs [get_ports {jet_valid jet_buffer[*] jet_count[*] jet_flags[*]}]
set_input_delay {*}$outside -max 400 $jet_inputs
set_input_delay {*}$outside -min 0 $jet_inputs
set_output_delay {*}$outside -max 400 [get_ports jet_done]
set_output_delay {*}$outside -min 0 [get_ports jet_done]

# RESULT
set_input_delay {*}$outside -max 400 [get_ports res_ack]
set_input_delay {*}$outside -min 0 [get_ports res_ack]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# CONFIGURATION
set config_inputs [get_ports {cfg_valid cfg_last cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max 400 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# RESET AND SCAN
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
