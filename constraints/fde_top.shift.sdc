# fde_top, scan-shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# scan_en is 1 throughout shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 throughout scan test, and passes both raw resets to the registers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Core clock: scan chains 0 to 9 and the functional ports
set core [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {spec* eq* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports -filter "direction == output" {spec* eq* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Front-end clock: scan chain 10 and the reports
set front [at_mean_arrival fe_clk]
set front_inputs [get_ports {fe_rpt_valid fe_rpt_data[*] scan_in[10]}]
set_input_delay {*}$front -max 10.0 $front_inputs
set_input_delay {*}$front -min 0.0 $front_inputs
set_output_delay {*}$front -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$front -min 0.0 [get_ports {scan_out[10]}]

# Crossings between fe_clk and clk
# No chain mixes the two clocks, and shifting captures no functional data. We keep the
# functional mode's bound on whatever paths remain, which is far inside this period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
# Same bound in the other direction.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]

# Resets
# In this mode the raw resets reach every register through the bypass. We bound the wire
# to 8 ns, as in the functional mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n fe_rst_n}]
# The tester holds reset still around every shift edge, so the raw resets need no hold check.
set_false_path -hold -from [get_ports {rst_n fe_rst_n}]
