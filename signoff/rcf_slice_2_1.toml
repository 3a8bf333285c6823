name = "rcf_slice-2.1"
include = "signoff/rcf_slice.limits.toml"
design = "designs/rcf_slice_2_1.json"

[files]
synth = "build/rcf_slice_2_1/synth.v"
def = "build/rcf_slice_2_1/final.def"
gds = "build/rcf_slice_2_1/final.gds"

# The layout reads the kit's own LEF views, whose TopMetal1 via rule and
# TopMetal2 spacing table the flow platform's copies lack.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/rcf_slice_2_1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcf_slice_2_1_shift.sdc"]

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
reason = "an entry is read only after the synchronized write pointer has passed it, two or more cclk periods after its write, and at FILL_LEVEL 2 to 4, the levels that the integration notes give as safe on this release, the next write of the entry comes one cclk period and 2 ns or more after its read with ideal clocks; CTRL here also takes 0, 1 and 5 to 7, which the integration notes rule out"

# SPEED GRADE
# Release 2.1 keeps the 2.0 grade and clocks the slice at 7.5 ns, faster
# than the longest period that the limits allow. The goals hold the
# constraints to that grade.
[[goal]]
figure = "period_cclk_ns"
max = 7.5

[[goal]]
figure = "period_rclk_ns"
max = 7.5

# POWER
# Release 2.1 must draw at least 10% less than 2.0 on the sustained
# workload at 7.5 ns and the typical corner. The 2.0 slice's whole sign-off
# gave 14.39 mW.
[[goal]]
figure = "power_mw"
max = 12.95
