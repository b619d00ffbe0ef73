# indri_dir, scan shift mode (ps, fF)

# dir_clk and fab_clk, both at 100 MHz on their own ports
create_clock -name dir_clk -period 10000 [get_ports dir_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 33 [get_clocks {dir_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {dir_clk fab_clk}]

# scan_en is left free in this mode, so that both the shift paths and the scan_en
# network to every SE pin are timed at the shift clock. Held at 1, it would also stop
# every edge at the root clock gates' test enables.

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

# Scan chains: 0 to 32 on dir_clk, 33 on fab_clk
set dir_scan_in {}
set dir_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend dir_scan_in "scan_in\[$chain\]"
  lappend dir_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$dir_outside -max 4000 [get_ports $dir_scan_in]
set_input_delay {*}$dir_outside -min 0 [get_ports $dir_scan_in]
set_output_delay {*}$dir_outside -max 4000 [get_ports $dir_scan_out]
set_output_delay {*}$dir_outside -min 0 [get_ports $dir_scan_out]
set_input_delay {*}$fab_outside -max 4000 [get_ports {scan_in[33]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$fab_outside -max 4000 [get_ports {scan_out[33]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[33]}]

# Functional ports keep a 4000 ps budget, so that every endpoint stays constrained.
set dir_inputs [get_ports {req_valid req_data[*] msg_credit ack_valid ack_data[*] hdl_cmd_valid hdl_cmd_data[*] hdl_evt_ready}]
set dir_outputs [get_ports {req_credit msg_valid msg_data[*] hdl_cmd_ready hdl_evt_valid hdl_evt_data[*]}]
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$dir_outside -max 4000 $dir_inputs
set_input_delay {*}$dir_outside -min 0 $dir_inputs
set_output_delay {*}$dir_outside -max 4000 $dir_outputs
set_output_delay {*}$dir_outside -min 0 $dir_outputs
set_input_delay {*}$fab_outside -max 4000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 4000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# The tester drives scan_en for the chains of both clocks, so its budget is given
# on each. Its fab_clk register pins are timed from the fab_clk budget, and the
# dir_clk copy of the same edge is kept out of the crossing bound below.
set_input_delay {*}$dir_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$dir_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fab_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]

# Resets, each on its own clock
set_input_delay {*}$dir_outside 0 [get_ports dir_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]

# Resets are asserted asynchronously and released through two-flop synchronizers,
# so each is bounded to one cycle of its own clock. dir_rst_n keeps its functional
# bound.
set_max_delay 1111 -ignore_clock_latency -from [get_ports dir_rst_n]
# Same reason, on the 10 ns fab_clk of shift. fab_rst_n also holds ahb_hreadyout high
# directly, which leaves 6000 ps after the port's 4000 ps output budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports fab_rst_n]
# Asynchronous assertion: a reset port has no hold relation to either clock.
set_false_path -hold -from [get_ports {dir_rst_n fab_rst_n}]

# The clocks stay asynchronous in shift. Functional crossings keep their bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks dir_clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks dir_clk]
# Return path of the handshake, bounded the same way.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks dir_clk] -to [get_clocks fab_clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks dir_clk] -to [get_clocks fab_clk]
# scan_en is no crossing. It settles within one shift cycle of either clock, so the
# scan enables of each clock's registers, the partitions' scan_en pins and the root
# gates' test enables are bounded by that cycle from the other clock's copy of its
# budget.
set scan_enables {}
foreach clock {dir_clk fab_clk} {
  dict set scan_enables $clock [get_pins -quiet -of_objects [all_registers -clock $clock] \
    -filter "lib_pin_name == SE || lib_pin_name == scan_en"]
}
dict lappend scan_enables dir_clk {*}[get_pins -quiet u_gate_*/SE]
# Before scan insertion the registers have no scan enables yet.
foreach {from to} {dir_clk fab_clk fab_clk dir_clk} {
  if {[llength [dict get $scan_enables $to]]} {
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks $from] -to [dict get $scan_enables $to]
  }
}
