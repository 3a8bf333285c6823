kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.254]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.254]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"
max = 1750000
