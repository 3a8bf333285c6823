# CLOCKS
create_clock -name cclk -period 7.5 [get_ports cclk]
create_clock -name rclk -period 7.5 [get_ports rclk]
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
# Every cclk pin is registered on both sides. Of the 8.22 ns after
# uncertainty, the top's repeated wire from the elbow takes 5.0 ns and the
# slice keeps 3.22 ns between its pin and its register.
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {rst_n exp_code* exp_shift exp_compare exp_first pat_active reg_valid reg_write reg_addr* reg_wdata* reg_cancel}]
set core_outputs [get_ports {reg_rdata* reg_rvalid pf_fail* fail_rsp*}]
set_input_delay {*}[at_mean_arrival cclk] -max 5.0 $core_inputs
set_input_delay {*}[at_mean_arrival cclk] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival cclk] -max 5.0 $core_outputs
set_output_delay {*}[at_mean_arrival cclk] -min 0.0 $core_outputs

# The rclk reset leaves the top's synchronizer on a rising edge and releases
# the write side of the elastic buffer, which runs on the falling edge. Of
# that half period the top takes 2.0 ns, so its rclk synchronizers must sit
# near the arm's clock entry. Every rclk register is on the falling edge,
# which the mean arrival's reference pin cannot name, so the budget counts
# from the mean arrival as a number.
set rclk_arrival [mean_clock_arrival rclk]
set_input_delay -clock rclk -max [expr {$rclk_arrival + 2.0}] [get_ports rclk_rst_n]
set_input_delay -clock rclk -min $rclk_arrival [get_ports rclk_rst_n]

# RESPONSES
# Data is valid 1.0 to 3.0 ns after rclk at the pin and is captured on the
# falling edge, so the window is timed from the rclk pin, not the mean.
set_input_delay -clock rclk -max 3.0 [get_ports rsp*]
set_input_delay -clock rclk -min 1.0 [get_ports rsp*]

# CROSSINGS
# rclk comes from cclk's source at an unknown phase. The elastic buffer
# crosses by a Gray write pointer and by entries that are read only after
# that pointer has passed its synchronizer, so the crossing is bounded below
# one cclk period and has no hold check. Nothing crosses back.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks cclk]

# SCAN
# With scan_en low the chains carry nothing here. The scan ports still take
# the budget of an interface pin, so that no port is left untimed.
set_input_delay {*}[at_mean_arrival cclk] -max 5.0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival cclk] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival cclk] -max 5.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival cclk] -min 0.0 [get_ports scan_out*]
