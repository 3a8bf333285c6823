# CLOCKS
# In shift mode the top's clock muxes put tclk on both slice clock pins.
create_clock -name tclk -period 40.0 [get_ports {cclk rclk}]
set_clock_uncertainty -setup 1.2 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# INTERFACE TO THE TOP
# Every pin, the scan pins and resets included, comes from or goes to a top
# register or port on tclk. The 5.0 ns budget does not follow cclk, since
# the 40 ns period leaves the slice over 30 ns.
source /opt/signoff/sdc.tcl
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival tclk] -max 5.0 $data_inputs
set_input_delay {*}[at_mean_arrival tclk] -min 0.0 $data_inputs
set_output_delay {*}[at_mean_arrival tclk] -max 5.0 [all_outputs]
set_output_delay {*}[at_mean_arrival tclk] -min 0.0 [all_outputs]
