name = "beckum_rcf-2.2"
include = "signoff/beckum_rcf.limits.toml"
design = "designs/beckum_rcf_2_2.json"
related_clocks = [["cclk", "c2clk"]]

# The slice's own run writes its report beside the top's run folder under
# the slice configuration's name, which is not the module's.
[vars]
slice_views = "build/rcf_slice_2_2"
slice_run = "build/signoff-runs/rcf_slice-2.2"

[files]
synth = "build/beckum_rcf_2_2/synth.v"
def = "build/beckum_rcf_2_2/final.def"
gds = "build/beckum_rcf_2_2/final.gds"

# The layout reads the kit's own LEF views, whose TopMetal1 via rule and
# TopMetal2 spacing table the flow platform's copies lack.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/beckum_rcf_2_2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beckum_rcf_2_2_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rcf_slice"
lef = "$slice_views/rcf_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/rcf_slice_slow.lib", typical = "$slice_views/rcf_slice_typ.lib", fast = "$slice_views/rcf_slice_fast.lib" }
report = "$slice_run/report.json"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from one clock tree to another; they exist only in the layout netlist"

[[allow]]
what = "unread_input"
names = ["host_req_data[26]", "host_req_data[27]"]
reason = "bits 27:26 of the host request word are reserved and must be 0, so the host link ignores them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "host_rst_n"]
to = ["u_core_reset_sync.stage*", "u_host_reset_sync.stage*"]
modes = ["func"]
reason = "the log and the register bridge see the other domain's reset port through a synchronizer on their own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fail_log.write_gray*", "u_fail_log.read_gray*"]
reason = "Gray-coded fail log pointers, of which one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request", "u_register_bridge.acknowledge", "u_register_bridge.cclk_ready"]
reason = "levels of the register bridge's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.request_write", "u_host_link.request_target", "u_host_link.request_addr", "u_host_link.request_wdata"]
to = ["u_register_bridge.*"]
reason = "the host link holds the request fields from acceptance until the bridge is idle again, and the cclk side reads them only in states entered behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.read_value"]
to = ["u_register_bridge.done_rdata"]
reason = "read data is held while the acknowledge is high, and the hclk side takes it only behind the acknowledge synchronizer"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In func nothing changes scan_in while cclk runs and nothing samples
# scan_out, so both are timed as values present at the clock edge
# (specification, section Scan ports in func). The sign-off takes no
# budget of zero, so both keep 0.1 ns outside.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# SPEED GRADE
# Release 2.2 keeps the grade of 2.0 and 2.1 and clocks cclk and both
# rclks at 7.5 ns and c2clk at 15.0 ns, faster than the longest periods
# that the limits allow. The goals hold the constraints to that grade.
[[goal]]
figure = "period_cclk_ns"
max = 7.5

[[goal]]
figure = "period_rclk0_ns"
max = 7.5

[[goal]]
figure = "period_rclk1_ns"
max = 7.5

[[goal]]
figure = "period_c2clk_ns"
max = 15.0

# POWER
# Release 2.2 keeps the goal of 2.1, at least 10% under the 71.11 mW of the
# 2.0 top's whole sign-off on the sustained workload at 7.5 ns and the
# typical corner, with the four slices and the log SRAMs.
[[goal]]
figure = "power_mw"
max = 64.0

# METAL-ONLY CHANGE
# Release 2.2 is made on the routed 2.1 layout in the metal layers alone,
# on its spare cells. No cell may be added, removed, moved or resized, and
# the base layers, pins and clock tree stay as released. The frozen layers
# are those that the change leaves as they are, since it rewires Metal1 to
# Metal5 and Via1 to Via4 (the mask list of 2.2).
[frozen]
start = "build/beckum_rcf_2_1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the new ID of release 2.2 is wired on the spare cells of the routed 2.1 layout, and the 2.1 inverter that the change replaces is tied low as a spare"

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
