# Scan shift mode

# Clocks
# Both clocks shift at 25 MHz and are timed together, so a chain may pass from one to the other through a lockup latch.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift holds the scan enable and the test bypass on, which opens every clock gate and takes the resets around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Ring ports against the ring clock
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_rst_n}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Every other port against the core clock
set core_inputs [delete_from_list $data_inputs $ring_inputs]
set core_outputs [delete_from_list [all_outputs] $ring_outputs]
set_input_delay {*}$core_clock -max 18.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 18.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
