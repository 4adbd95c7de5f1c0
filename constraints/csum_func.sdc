# core clock
create_clock -name core_clk -period 8.68 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# functional mode keeps the reset synchronizers in both reset paths
set_case_analysis 0 [get_ports test_mode]
# functional mode lets every clock gate follow its enable and every flop take its functional data
set_case_analysis 0 [get_ports scan_en]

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

# symbol port
set symbol_inputs [get_ports {sym_valid sym_data[*] sym_slot[*]}]
set_input_delay {*}$core -max 3.5 $symbol_inputs
set_input_delay {*}$core -min 0.0 $symbol_inputs
set_output_delay {*}$core -max 3.5 [get_ports sym_ready]
set_output_delay {*}$core -min 0.0 [get_ports sym_ready]

# chip output
set_output_delay {*}$core -max 4.8 $chip_outputs
set_output_delay {*}$core -min 0.0 $chip_outputs

# timing strobe
set timing_inputs [get_ports {tm_stb tm_frame[*]}]
set_input_delay {*}$core -max 3.9 $timing_inputs
set_input_delay {*}$core -min 0.0 $timing_inputs

# bist port
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_men bist_wen bist_ren bist_din[*] bist_wmask[*]}]
set_input_delay {*}$core -max 3.9 $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max 3.9 [get_ports {bist_dout[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_dout[*]}]

# ring port
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# test ports
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3.9 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.9 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$ring -max 3.9 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 3.9 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[16]}]

# resets
set_input_delay {*}$core -max 3.9 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 3.9 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
# both resets assert asynchronously and reach only their reset synchronizers, so a bound takes the place of the clock period
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# each synchronizer takes the release in whichever cycle it comes, so the reset inputs have no removal requirement
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring and core crossing
# request, acknowledge and the core-ready flag pass through two-stage synchronizers, and held data stays unchanged until the other side has taken it, so a bound takes the place of the clock period on paths between the clocks
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# as above, from the ring side to the core side
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the receiving synchronizer or held-data register samples at an unrelated edge, so hold between the clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# as above, from the ring side to the core side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# clock gates
set_clock_gating_check -setup 0.1 -hold 0.05
