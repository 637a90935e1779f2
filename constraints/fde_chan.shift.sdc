# fde_chan, scan shift mode

# Shift clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# scan_en is 1 throughout shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 throughout scan test
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets, by the functional rule of 1.5 ns to the first register
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay [expr {40.0 - 1.5 - 0.25}]

set data_inputs [get_ports {spec_valid spec_data* spec_kind* spec_last eq_ready fwd_ready rsp_valid rsp_addr* rsp_data* rsp_last rsp_bad cfg_noise* cfg_enable cfg_ack frm_valid frm_drop frm_number* frm_resync scan_in*}]
set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Reset
# test_mode passes rst_n straight to every register, so scan can load them. Its
# assertion is bounded to one functional period from the pin.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
