# A 20 ps clock, so that the update loop cannot meet setup
create_clock -name dir_clk -period 0.020 [get_ports dir_clk]
set_input_delay 0 -clock dir_clk [get_ports {scan_en scan_in data_in}]
set_output_delay 0 -clock dir_clk [get_ports state_out]
