# CLOCKS
create_clock -name cclk -period 8.474 [get_ports cclk]
create_clock -name rclk -period 8.474 [get_ports rclk]
set_clock_uncertainty -setup 0.254 [get_clocks {cclk rclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {cclk rclk}]

# MODE
# Scan shift is off, so the scan enables of the clock gates stay low.
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# INTERFACE TO THE TOP
# Every cclk pin is registered on both sides, so a pin path has 8.22 ns
# after uncertainty. The 1K top's arms are 280 um deeper than those of 2.2,
# so its wires from the elbow to the far slices are longer: inputs give the
# top 5.0 ns (4.5 ns at 7.5 ns in 2.2) and keep 3.22 ns here for the rst_n
# fan-out, which took 2.16 ns in the routed 1.0 slice.
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {rst_n exp_code* exp_shift exp_compare exp_first pat_active reg_valid reg_write reg_addr* reg_wdata* reg_cancel}]
set_input_delay {*}[at_mean_arrival cclk] -max 5.0 $core_inputs
set_input_delay {*}[at_mean_arrival cclk] -min 0.0 $core_inputs

# Outputs give the top 6.0 ns for its wire and read multiplexer (5.5 ns in
# 2.2) and keep 2.22 ns here for the 1.25 ns of reg_rdata. reg_rvalid
# steers the top's read multiplexer, so it gets 6.8 ns and the slice keeps
# 1.42 ns for its 0.73 ns.
set core_outputs [get_ports {reg_rdata* pf_fail* fail_rsp*}]
set_output_delay {*}[at_mean_arrival cclk] -max 6.0 $core_outputs
set_output_delay {*}[at_mean_arrival cclk] -min 0.0 $core_outputs
set_output_delay {*}[at_mean_arrival cclk] -max 6.8 [get_ports reg_rvalid]
set_output_delay {*}[at_mean_arrival cclk] -min 0.0 [get_ports reg_rvalid]

# The rclk reset leaves the top's synchronizer on a rising edge and releases
# the write side of the elastic buffer, which runs on the falling edge. Of
# the 3.983 ns left of that half period the top takes 2.7 ns (2.22 ns on
# the routed 1.1 top, mostly its synchronizer's late clock and a weak
# driver) and the slice keeps 1.283 ns for its 1.15 ns. Every rclk register
# is on the falling edge, which the mean arrival's reference pin cannot
# name, so the budget counts from the mean arrival as a number.
set rclk_arrival [mean_clock_arrival rclk]
set_input_delay -clock rclk -max [expr {$rclk_arrival + 2.7}] [get_ports rclk_rst_n]
set_input_delay -clock rclk -min $rclk_arrival [get_ports rclk_rst_n]

# RESPONSES
# Data is valid 1.0 to 3.0 ns after rclk at the pin and is captured on the
# falling edge, so the window is timed from the rclk pin, not the mean.
set_input_delay -clock rclk -max 3.0 [get_ports rsp*]
set_input_delay -clock rclk -min 1.0 [get_ports rsp*]

# CROSSINGS
# rclk comes from cclk's source at an unknown phase. The elastic buffer
# crosses by a Gray write pointer, whose bits must reach the cclk
# synchronizer within one cclk period so that a sample sees at most one
# of them change. Entries are read only after the pointer has passed the
# synchronizer, and FILL_LEVEL 2 to 4 keeps the next write of an entry a
# cclk period or more after its read, so they need no more. The bound
# stays 0.5 ns under the period, for the 0.254 ns uncertainty and the
# spread of the synchronizer's clock pins, and there is no hold check.
# Nothing crosses back.
set_max_delay 7.97 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks cclk]

# SCAN
# With scan_en low the chains carry nothing here. scan_in holds the value
# that the chip's test access left on the block port, which changes only in
# shift, so only the top's wire from the north pins is ahead of this pin
# (1.60 ns routed) and it takes the interface input budget. scan_out feeds
# the top's next chain register, which cclk clocks in func, so it takes the
# interface output budget (3.08 ns routed into a flip-flop at the top).
set_input_delay {*}[at_mean_arrival cclk] -max 5.0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival cclk] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival cclk] -max 6.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival cclk] -min 0.0 [get_ports scan_out*]
