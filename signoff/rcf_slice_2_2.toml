name = "rcf_slice-2.2"
include = "signoff/rcf_slice.limits.toml"
design = "designs/rcf_slice_2_2.json"

[files]
synth = "build/rcf_slice_2_2/synth.v"
def = "build/rcf_slice_2_2/final.def"
gds = "build/rcf_slice_2_2/final.gds"

# The layout reads the kit's own LEF views, whose TopMetal1 via rule and
# TopMetal2 spacing table the flow platform's copies lack.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/rcf_slice_2_2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcf_slice_2_2_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# INTERFACE SPLIT
# At 7.5 ns each registered cclk pin path has 7.246 ns after uncertainty.
# The top takes 4.5 ns of an input and 5.5 ns of an output, and 6.3 ns of
# reg_rvalid, which steers the top's read multiplexer. The rclk reset takes
# 2.28 ns of its half period at the top (specification, section Release 2.0
# clocking and budgets).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pat_active"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "reg_rvalid"
modes = ["func"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "pf_fail*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "fail_rsp*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "rclk_rst_n"
modes = ["func"]
input_ns = [0.0, 2.28]

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [1.0, 3.0]
against = "pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_gray*"]
reason = "Gray-coded write pointer of the elastic buffer, of which one bit changes at a time"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.entry*"]
reason = "an entry is read only after the synchronized write pointer has passed it, two or more cclk periods after its write, and CTRL takes FILL_LEVEL 2 to 4 only, at which the fill at a read stays under the eight entries and the next write of the entry comes one cclk period and 2 ns or more after its read with ideal clocks (bench run fill_phase)"

# SPEED GRADE
# Release 2.2 keeps the grade of 2.0 and 2.1 and clocks the slice at
# 7.5 ns, faster than the longest period that the limits allow. The goals
# hold the constraints to that grade.
[[goal]]
figure = "period_cclk_ns"
max = 7.5

[[goal]]
figure = "period_rclk_ns"
max = 7.5

# POWER
# Release 2.2 keeps the goal of 2.1, at least 10% under the 14.39 mW of the
# 2.0 slice's whole sign-off on the sustained workload at 7.5 ns and the
# typical corner.
[[goal]]
figure = "power_mw"
max = 12.95

# METAL-ONLY CHANGE
# Release 2.2 is made on the routed 2.1 layout in the metal layers alone,
# on its spare cells. No cell may be added, removed, moved or resized, and
# the base layers, pins and clock tree stay as released. The frozen layers
# are those that the change leaves as they are, since it rewires Metal1 to
# Metal5 and Via1 to Via4 (the mask list of 2.2). Each PIN_FAIL register
# is a spare flop that joins a cclk leaf of the 2.1 tree, so the tree
# keeps its cells and places and gains these eight sinks.
[frozen]
start = "build/rcf_slice_2_1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "spare_16_1_dfrbp_1",  # PIN_FAIL[0]
  "spare_9_0_dfrbp_1",  # PIN_FAIL[1]
  "spare_8_0_dfrbp_1",  # PIN_FAIL[2]
  "spare_23_0_dfrbp_1",  # PIN_FAIL[3]
  "spare_25_0_dfrbp_1",  # PIN_FAIL[4]
  "spare_24_0_dfrbp_1",  # PIN_FAIL[5]
  "spare_17_1_dfrbp_1",  # PIN_FAIL[6]
  "spare_22_0_dfrbp_1",  # PIN_FAIL[7]
]
reason = "the PIN_FAIL register and the new IDs of release 2.2 are wired on the spare cells of the routed 2.1 layout, and the eight PIN_FAIL registers are spare flops that join cclk leaves of the 2.1 tree as new sinks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# A clear of PIN_FAIL that meets a fail of the same pin at one edge must
# leave the bit set. The bad input gives the clear priority, which drops
# that fail, and the pin_fail run must catch it.
[[fault]]
patch = "tests/cases/pin_fail_clear_first.patch"
fails = "bench"
