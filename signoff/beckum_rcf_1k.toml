name = "beckum_rcf_1k"
include = "signoff/beckum_rcf_1k.limits.toml"
design = "designs/beckum_rcf_1k.json"
related_clocks = [["cclk", "c2clk"]]

# The slice's own run writes its report beside the top's run folder under
# the slice configuration's name, which is not the module's.
[vars]
slice_views = "build/rcf_slice_1k"
slice_run = "build/signoff-runs/rcf_slice_1k"

[files]
synth = "build/beckum_rcf_1k/synth.v"
def = "build/beckum_rcf_1k/final.def"
gds = "build/beckum_rcf_1k/final.gds"

# The layout reads the kit's own LEF views, whose TopMetal1 via rule and
# TopMetal2 spacing table the flow platform's copies lack.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/beckum_rcf_1k_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beckum_rcf_1k_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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

# Cell position 512 and above must reach the upper half of the 1K bitmap.
# The bad input keeps 9 bits of a hit's word, which writes position 512
# onto word 0, and the deep_memories run must catch it.
[[fault]]
patch = "tests/cases/bitmap_word_9_bits.patch"
fails = "bench"
