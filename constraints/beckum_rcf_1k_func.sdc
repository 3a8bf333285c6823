# CLOCKS
create_clock -name cclk -period 8.474 [get_ports cclk]
# c2clk is cclk divided by two in the chip clock generator with rising edges
# aligned, so it stays related to cclk and its crossings are timed.
create_clock -name c2clk -period 16.948 [get_ports c2clk]
create_clock -name rclk0 -period 8.474 [get_ports rclk0]
create_clock -name rclk1 -period 8.474 [get_ports rclk1]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.254 [get_clocks {cclk rclk0 rclk1}]
set_clock_uncertainty -setup 0.508 [get_clocks c2clk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: every clock mux passes its functional clock and every
# reset synchronizer drives its domain.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off, so the scan enables of the clock gates stay low.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports {host_req_ready host_rsp_data* host_rsp_valid}]

# EXPECT STREAM
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival c2clk] -max 7.6 [get_ports {exp_data* exp_valid}]
set_input_delay {*}[at_mean_arrival c2clk] -min 0.6 [get_ports {exp_data* exp_valid}]
set_output_delay {*}[at_mean_arrival c2clk] -max 7.6 [get_ports exp_ready]
set_output_delay {*}[at_mean_arrival c2clk] -min 0.0 [get_ports exp_ready]

# PASS/FAIL
set_output_delay {*}[at_mean_arrival cclk] -max 4.2 [get_ports pf_fail*]
set_output_delay {*}[at_mean_arrival cclk] -min 0.0 [get_ports pf_fail*]

# HOST LINK
set host_inputs [get_ports {host_req_data* host_req_valid host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_data* host_rsp_valid}]
set_input_delay {*}[at_mean_arrival hclk] -max 5.0 $host_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $host_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 5.0 $host_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $host_outputs

# RESPONSES
# Data is valid 1.0 to 3.0 ns after the arm's rclk at its port and is
# captured on the falling edge, so the window is timed from the rclk port,
# not from the mean register arrival.
set_input_delay -clock rclk0 -max 3.0 [get_ports {rsp0* rsp1*}]
set_input_delay -clock rclk0 -min 1.0 [get_ports {rsp0* rsp1*}]
set_input_delay -clock rclk1 -max 3.0 [get_ports {rsp2* rsp3*}]
set_input_delay -clock rclk1 -min 1.0 [get_ports {rsp2* rsp3*}]

# RESETS
# Both resets are asserted asynchronously and released through a
# synchronizer in each domain, so the ports are bounded instead of timed.
# The release must reach every synchronizer within one cclk period, so that
# each domain's flush follows the port edge by a fixed number of cycles.
set_max_delay 7.97 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# CROSSINGS
# hclk is asynchronous to cclk. The fail log's read pointer comes in Gray
# coded, and its bits must reach the cclk synchronizer within one cclk
# period so that a sample sees at most one of them change. The register
# bridge's request is one synchronized level, and the fields behind it are
# held until the bridge is idle, so one bound serves the whole clock pair.
# The bound stays 0.5 ns under the period, for the uncertainty and the
# spread of the synchronizers' clock pins, and there is no hold check.
set_max_delay 7.97 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks cclk]
# The write pointer goes into hclk, whose 10 ns period alone would allow
# more, but its bits leave on cclk edges 8.474 ns apart and must not pass one
# another, so the same bound holds. Acknowledge and read data are held.
set_max_delay 7.97 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks hclk]
# rclk is asynchronous to cclk too. The only paths from cclk into an arm's
# rclk registers are the scan links into its reset synchronizer, which
# carry nothing in func, so they are bounded as the other crossings are.
set_max_delay 7.97 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks {rclk0 rclk1}]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks {rclk0 rclk1}]

# SCAN
# In func the chip's test access holds scan_in. It drives the port only in
# shift, on tclk, and scan_mode changes only while both resets are asserted.
# No edge launches a change while cclk runs, so scan_in is timed as a
# value present at the clock edge. The sign-off takes no input budget of
# zero, so 0.1 ns stays outside. Nothing samples scan_out in func, so its
# path gets the whole period less the same 0.1 ns.
set_input_delay {*}[at_mean_arrival cclk] -max 0.1 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival cclk] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival cclk] -max 0.1 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival cclk] -min 0.0 [get_ports scan_out*]
