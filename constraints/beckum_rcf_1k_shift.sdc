# CLOCKS
# scan_mode switches every clock mux to tclk, so tclk is the only clock.
create_clock -name tclk -period 40.0 [get_ports tclk]
set_clock_uncertainty -setup 1.2 [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# MODE
# Shift mode: every clock mux passes tclk and every reset synchronizer is
# bypassed.
set_case_analysis 1 [get_ports scan_mode]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports {host_req_ready host_rsp_data* host_rsp_valid}]

# TESTER PORTS
# The tester drives every input and strobes every output on tclk, the
# resets too, since the synchronizers are bypassed in this mode.
source /opt/signoff/sdc.tcl
set tester_inputs [get_ports {core_rst_n host_rst_n exp_data* exp_valid rsp* host_req_data* host_req_valid host_rsp_ready scan_in* scan_en}]
set_input_delay {*}[at_mean_arrival tclk] -max 10.0 $tester_inputs
set_input_delay {*}[at_mean_arrival tclk] -min 0.0 $tester_inputs
set_output_delay {*}[at_mean_arrival tclk] -max 10.0 [all_outputs]
set_output_delay {*}[at_mean_arrival tclk] -min 0.0 [all_outputs]
