# Functional mode, ECO clock of 135 MHz

# Clocks
create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Scan shift and the test bypasses are off in functional mode, so their paths are timed in shift mode only.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan data ports
# Scan data moves only in shift mode, which times these ports at 25 MHz. Here each keeps its 18 ns budget and 4 ns inside
# as a bound, since the flop at a chain's end may take either clock; hold stays timed.
set_max_delay 22.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 22.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Drivers and loads
set clock_ports [get_ports {clk ring_clk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_rec_*]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Pixel input
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser}]
set_input_delay {*}$core_clock -max 3.1 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max 3.1 [get_ports s_axis_pix_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_pix_tready]

# Record output
set record_outputs [get_ports {m_axis_rec_tdata[*] m_axis_rec_tkeep[*] m_axis_rec_tlast m_axis_rec_tvalid}]
set_output_delay {*}$core_clock -max 3.5 $record_outputs
set_output_delay {*}$core_clock -min 0.0 $record_outputs
set_input_delay {*}$core_clock -max 3.5 [get_ports m_axis_rec_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_rec_tready]

# Control ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Resets and test controls
set_input_delay {*}$core_clock -max 18.0 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$ring_clock -max 18.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]
set_output_delay {*}$core_clock -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous reset assertion
# A reset port clears its domain's reset synchronizer at any time, and the synchronizer times the release.
# The bound keeps the assertion within 4 ns of the port's 18 ns budget.
set_max_delay 22.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay 22.0 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks ring_clk]

# Crossings between the core and the ring
# Single bits cross through synchronizers, and the held register set is stable until a synchronized toggle announces it.
# Every crossing is bounded by one core period, so that the bits of a word arrive together ahead of their toggle.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
