# indri_engine, functional mode (ps, fF)

# dir_clk
create_clock -name dir_clk -period 1111 [get_ports dir_clk]
set_clock_uncertainty -setup 33 [get_clocks dir_clk]
set_clock_uncertainty -hold 8 [get_clocks dir_clk]

# Scan held off
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so it gets 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
# Views are written with INDRI_VIEWS set and no drivers, because write_timing_model
# folds the clock port's driver into every arc of the model.
if {![info exists ::env(INDRI_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Crossing budget, split as in the bank: 948 ps after uncertainty, skew and derate on
# the unshared clock, of which the sender keeps 250, the channel 300 and the receiver 398.
set sender_share 250
set channel_share 300
set skew_share 130
set input_budget [expr {$sender_share + $channel_share + $skew_share}]
set output_budget [expr {1111 - 33 - $sender_share}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dir_clk]

# Records from the banks
set_input_delay {*}$outside -max $input_budget [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid[*] rec_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {rec_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rec_credit[*]}]

# Commands and table credits to the banks
set_output_delay {*}$outside -max $output_budget [get_ports {cmd_valid[*] cmd_data_west[*] cmd_data_east[*] pw_credit[*] ll_credit[*] tq_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_valid[*] cmd_data_west[*] cmd_data_east[*] pw_credit[*] ll_credit[*] tq_credit[*]}]
set_input_delay {*}$outside -max $input_budget [get_ports {cmd_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_credit[*]}]

# Messages to the merge
set_output_delay {*}$outside -max $output_budget [get_ports {msg_valid msg_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {msg_valid msg_data[*]}]
set_input_delay {*}$outside -max $input_budget [get_ports msg_credit]
set_input_delay {*}$outside -min 0 [get_ports msg_credit]

# Acks
set_input_delay {*}$outside -max $input_budget [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ack_valid ack_data[*]}]

# Handler commands and events
set_input_delay {*}$outside -max $input_budget [get_ports {hcmd_valid hcmd_data[*] evt_credit}]
set_input_delay {*}$outside -min 0 [get_ports {hcmd_valid hcmd_data[*] evt_credit}]
set_output_delay {*}$outside -max $output_budget [get_ports {hcmd_credit evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hcmd_credit evt_valid evt_data[*]}]

# Reset and clock gating
set_input_delay {*}$outside -max $input_budget [get_ports dir_rst_n]
set_input_delay {*}$outside -min 0 [get_ports dir_rst_n]
set_output_delay {*}$outside -max $output_budget [get_ports {busy wake[*]}]
set_output_delay {*}$outside -min 0 [get_ports {busy wake[*]}]

# Scan chains carry nothing with scan_en low. Their ports get a light budget that
# keeps every endpoint constrained without tying chain order to the data budgets.
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
