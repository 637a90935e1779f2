# fde_chan, functional mode

# Core clock, 120 MHz
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The flow reads this file with scan_en and test_mode free, so that its hold repair
# also covers the shift paths. Sign-off's functional mode holds both at 0.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is 0 outside scan test
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Every input reaches a register within 1.5 ns of its pin and every output leaves a
# register, so each side of the top wire keeps the period less 1.5 ns and the setup
# uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay [expr {8.333 - 1.5 - 0.25}]

# Spectrum link
set spec_inputs [get_ports {spec_valid spec_data* spec_kind* spec_last}]
set_input_delay {*}$outside -max $port_delay $spec_inputs
set_input_delay {*}$outside -min 0.0 $spec_inputs
set_output_delay {*}$outside -max $port_delay [get_ports spec_ready]
set_output_delay {*}$outside -min 0.0 [get_ports spec_ready]

# Equalized link
set eq_outputs [get_ports {eq_valid eq_data* eq_bin* eq_sel eq_last eq_err}]
set_output_delay {*}$outside -max $port_delay $eq_outputs
set_output_delay {*}$outside -min 0.0 $eq_outputs
set_input_delay {*}$outside -max $port_delay [get_ports eq_ready]
set_input_delay {*}$outside -min 0.0 [get_ports eq_ready]

# Forward port
set fwd_outputs [get_ports {fwd_valid fwd_data* fwd_kind* fwd_last}]
set_output_delay {*}$outside -max $port_delay $fwd_outputs
set_output_delay {*}$outside -min 0.0 $fwd_outputs
set_input_delay {*}$outside -max $port_delay [get_ports fwd_ready]
set_input_delay {*}$outside -min 0.0 [get_ports fwd_ready]

# Response writes, configuration and frame events
set top_inputs [get_ports {rsp_valid rsp_addr* rsp_data* rsp_last rsp_bad cfg_noise* cfg_enable cfg_ack frm_valid frm_drop frm_number* frm_resync}]
set_input_delay {*}$outside -max $port_delay $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs

# Scan chains
set_input_delay {*}$outside -max $port_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Test controls
# Sign-off holds scan_en and test_mode by case analysis, and they take the common
# budget there. The flow leaves them free, and since they hold still during
# functional operation they arrive at the clock edge, so that their fanout to every
# scan flop and reset is not held to the 1.5 ns budget.
set test_delay [expr {[info exists ::env(SIGNOFF_MODE)] ? $port_delay : 0.0}]
set_input_delay {*}$outside -max $test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# Reset
# rst_n is asynchronous. It clears the reset synchronizer, whose release is timed in
# clk, and in test mode it reaches every register directly. Its assertion is bounded
# to one period from the pin and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
