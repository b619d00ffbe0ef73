# indri_dir, functional mode (ps, fF)

# dir_clk and fab_clk
create_clock -name dir_clk -period 1111 [get_ports dir_clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_clock_uncertainty -setup 33 [get_clocks {dir_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {dir_clk fab_clk}]

# Scan held off
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
if {![info exists ::env(INDRI_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set dir_outside [at_mean_arrival dir_clk]
set fab_outside [at_mean_arrival fab_clk]

# Request link
set_input_delay {*}$dir_outside -max 445 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$dir_outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$dir_outside -max 445 [get_ports req_credit]
set_output_delay {*}$dir_outside -min 0 [get_ports req_credit]

# Message link
set_output_delay {*}$dir_outside -max 445 [get_ports {msg_valid msg_data[*]}]
set_output_delay {*}$dir_outside -min 0 [get_ports {msg_valid msg_data[*]}]
set_input_delay {*}$dir_outside -max 445 [get_ports msg_credit]
set_input_delay {*}$dir_outside -min 0 [get_ports msg_credit]

# Ack link
set_input_delay {*}$dir_outside -max 445 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$dir_outside -min 0 [get_ports {ack_valid ack_data[*]}]

# Handler port
set_input_delay {*}$dir_outside -max 555 [get_ports {hdl_cmd_valid hdl_cmd_data[*] hdl_evt_ready}]
set_input_delay {*}$dir_outside -min 0 [get_ports {hdl_cmd_valid hdl_cmd_data[*] hdl_evt_ready}]
set_output_delay {*}$dir_outside -max 555 [get_ports {hdl_cmd_ready hdl_evt_valid hdl_evt_data[*]}]
set_output_delay {*}$dir_outside -min 0 [get_ports {hdl_cmd_ready hdl_evt_valid hdl_evt_data[*]}]

# AHB-Lite slave
set_input_delay {*}$fab_outside -max 2200 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab_outside -max 2200 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fab_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# Scan chains carry nothing with scan_en low. Their ports get a light budget that
# keeps every endpoint constrained, on fab_clk for chain 33 and dir_clk for the rest.
set dir_scan_in {scan_en}
set dir_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend dir_scan_in "scan_in\[$chain\]"
  lappend dir_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$dir_outside -max 250 [get_ports $dir_scan_in]
set_input_delay {*}$dir_outside -min 0 [get_ports $dir_scan_in]
set_output_delay {*}$dir_outside -max 250 [get_ports $dir_scan_out]
set_output_delay {*}$dir_outside -min 0 [get_ports $dir_scan_out]
set_input_delay {*}$fab_outside -max 250 [get_ports {scan_in[33]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$fab_outside -max 250 [get_ports {scan_out[33]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[33]}]

# Resets, each on its own clock
set_input_delay {*}$dir_outside 0 [get_ports dir_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]

# Resets are asserted asynchronously and released through two-flop synchronizers,
# so each is bounded to one cycle of its own clock. fab_rst_n also holds
# ahb_hreadyout high directly, which its 4000 ps bound covers with the output budget.
set_max_delay 1111 -ignore_clock_latency -from [get_ports dir_rst_n]
# Same reason, on fab_clk.
set_max_delay 4000 -ignore_clock_latency -from [get_ports fab_rst_n]
# The dir_clk copy of fab_rst_n also clears the register handshake, and the register
# file holds off its access while the clear is asserted. Bounded to one dir_clk cycle,
# the clear reaches every handshake flop at most one edge after the first, so the
# access stays off until all of them are clear.
set_max_delay 1111 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks dir_clk]
# Asynchronous assertion: a reset port has no hold relation to either clock.
set_false_path -hold -from [get_ports {dir_rst_n fab_rst_n}]

# fab_clk and dir_clk are asynchronous. Every crossing goes through the register
# handshake's two-flop synchronizers, so it is bounded to one dir_clk cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks dir_clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks dir_clk]
# Return path of the handshake, bounded the same way.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks dir_clk] -to [get_clocks fab_clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks dir_clk] -to [get_clocks fab_clk]
