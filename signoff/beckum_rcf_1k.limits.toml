kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.254]

[[timing.clock]]
name = "c2clk"
modes = ["func"]
period_ns = 16.948
uncertainty_ns = [0.05, 0.508]

[[timing.clock]]
name = "rclk0"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.254]

[[timing.clock]]
name = "rclk1"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.254]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.6, 7.6]
output_ns = [0.0, 7.6]

[[timing.port]]
name = "pf_fail*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "host_req_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 40

[[timing.port]]
name = "host_rsp_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 40

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [1.0, 3.0]
against = "pin"

[[goal]]
figure = "bench_pin_compares_per_cycle"
min = 32.0

[[goal]]
figure = "die_area_um2"
max = 19800000
