# fde_top, functional mode

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name fe_clk -period 50.0 [get_ports fe_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The flow reads this file with scan_en and test_mode free, so that its hold repair
# also covers the shift paths. Sign-off's functional mode holds both at 0.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is 0 outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is 0 outside scan test
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Both are static in every mode that sign-off times, so the flow repairs only their hold.
  # Their setup through the partitions' views would otherwise lead the repair.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" {spec* eq* fe_rpt*}]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Core clock: spectrum and equalized links
set core [at_mean_arrival clk]
set link_inputs [get_ports -filter "direction == input" {spec* eq*}]
set link_outputs [get_ports -filter "direction == output" {spec* eq*}]
set_input_delay {*}$core -max 3.0 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 3.0 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Core clock: scan chains 0 to 9 and the test controls
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 3.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core -max 3.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# Front-end clock: block-timing reports and scan chain 10
set front [at_mean_arrival fe_clk]
set_input_delay {*}$front -max 22.0 [get_ports {fe_rpt_valid fe_rpt_data[*]}]
set_input_delay {*}$front -min 0.0 [get_ports {fe_rpt_valid fe_rpt_data[*]}]
set_input_delay {*}$front -max 3.0 [get_ports {scan_in[10]}]
set_input_delay {*}$front -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$front -max 3.0 [get_ports {scan_out[10]}]
set_output_delay {*}$front -min 0.0 [get_ports {scan_out[10]}]

# Report crossing between fe_clk and clk
# The report FIFO passes Gray pointers through two-flop synchronizers, and its words are read
# only once the synchronized write pointer has passed them. We bound every crossing path to
# 8 ns, less than one core period, so that pointer bits arrive in the order they changed.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any overlap.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
# The read pointer and the core reset travel back to fe_clk through the same kind of synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any overlap.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]

# Resets
# rst_n and fe_rst_n assert asynchronously and are released through a synchronizer in every
# domain that uses them, the partitions' own included. We only bound the wire to one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n fe_rst_n}]
# The synchronizers time the release, so the raw resets need no hold check.
set_false_path -hold -from [get_ports {rst_n fe_rst_n}]
