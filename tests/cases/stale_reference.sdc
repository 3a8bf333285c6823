current_design small_block
create_clock -name clk -period 8.474000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set_input_delay [expr {8.474 / 2}] -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_capture.value$_DFF_PN0_/CK}] [get_ports {d}]
set_output_delay 5.000000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_capture.value$_DFF_PN0_/CLK}] [get_ports {q}]
