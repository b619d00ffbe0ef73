# indri_engine, scan shift mode (ps, fF)

# dir_clk
create_clock -name dir_clk -period 10000 [get_ports dir_clk]
set_clock_uncertainty -setup 33 [get_clocks dir_clk]
set_clock_uncertainty -hold 8 [get_clocks dir_clk]

# scan_en is left free in this mode, so that both the shift paths and the scan_en
# network to every SE pin are timed at the shift clock. Held at 1, it would also stop
# every edge at the root clock gates' test enables.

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

# Every port gets 4000 ps outside, as the top's scan ports do.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dir_clk]
set inputs [get_ports {dir_rst_n scan_en scan_in[*] rec_valid[*] rec_data[*] cmd_credit[*] msg_credit ack_valid ack_data[*] hcmd_valid hcmd_data[*] evt_credit}]
set outputs [get_ports {scan_out[*] rec_credit[*] cmd_valid[*] cmd_data_west[*] cmd_data_east[*] pw_credit[*] ll_credit[*] tq_credit[*] msg_valid msg_data[*] hcmd_credit evt_valid evt_data[*] busy wake[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
