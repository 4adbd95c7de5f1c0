# shift clock on the core clock port
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# shift clock on the ring clock port
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# shift mode lets both reset inputs bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets inactive while shifting, since a reset would clear the chains
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
# shift mode opens every clock gate and lets every flop take its scan input
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set chip_outputs [get_ports {chip_data[*] chip_stb}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.050 $chip_outputs
set_load 0.020 [delete_from_list [all_outputs] $chip_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# core ports and core chains
set ring_ports [get_ports {ring_clk ring_rst_n ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame scan_in[16] scan_out[16]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {core_clk core_rst_n}] $ring_ports]]
set core_outputs [delete_from_list [all_outputs] $ring_ports]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ring ports and ring chain
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[16]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[16]}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# ring and core crossing
# no chain crosses between the clocks, so every path between them is a functional crossing and keeps its functional bound
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# as above, from the ring side to the core side
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# every flop takes its scan input while shifting, so hold on the functional crossings is not needed
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# as above, from the ring side to the core side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# clock gates
set_clock_gating_check -setup 0.1 -hold 0.05
