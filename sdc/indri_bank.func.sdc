# indri_bank, functional mode (ps, fF)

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

# The SRAM has a typical view only, so it gets 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
# Views are written with INDRI_VIEWS set and no drivers, because write_timing_model
# folds the clock port's driver into every arc of the model.
if {![info exists ::env(INDRI_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Crossing budget. Of the 1111 ps cycle, 33 go to uncertainty, 100 to skew between
# the two partitions and 30 to derate on the unshared clock, which leaves 948 ps for
# clock-to-output, wire and setup. The sender keeps 250 ps up to its pin, the top's
# channel 300 ps (up to 300 um with repeaters), and the receiver 398 ps from its pin
# to the capturing register, setup included.
set sender_share 250
set channel_share 300
set skew_share 130
set input_budget [expr {$sender_share + $channel_share + $skew_share}]
set output_budget [expr {1111 - 33 - $sender_share}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dir_clk]

# Request bus from the switch
set_input_delay {*}$outside -max $input_budget [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# Messages to the merge
set_output_delay {*}$outside -max $output_budget [get_ports {msg_valid msg_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {msg_valid msg_data[*]}]
set_input_delay {*}$outside -max $input_budget [get_ports msg_taken]
set_input_delay {*}$outside -min 0 [get_ports msg_taken]

# Records to the engine
set_output_delay {*}$outside -max $output_budget [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$outside -max $input_budget [get_ports rec_credit]
set_input_delay {*}$outside -min 0 [get_ports rec_credit]

# Commands and table credits from the engine
set_input_delay {*}$outside -max $input_budget [get_ports {cmd_valid cmd_data[*] pw_credit ll_credit tq_credit}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*] pw_credit ll_credit tq_credit}]
set_output_delay {*}$outside -max $output_budget [get_ports cmd_credit]
set_output_delay {*}$outside -min 0 [get_ports cmd_credit]

# Error injection, reset, clock gating
set_input_delay {*}$outside -max $input_budget [get_ports {err_inject dir_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {err_inject dir_rst_n}]
set_output_delay {*}$outside -max $output_budget [get_ports {err_injected busy wake}]
set_output_delay {*}$outside -min 0 [get_ports {err_injected busy wake}]

# Scan chains carry nothing with scan_en low. Their ports get a light budget that
# keeps every endpoint constrained without tying chain order to the data budgets.
set_input_delay {*}$outside -max 250 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
