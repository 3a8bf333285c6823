name = "beckum_rcf-1.1"
include = "signoff/beckum_rcf.limits.toml"
design = "designs/beckum_rcf_1_1.json"
related_clocks = [["cclk", "c2clk"]]

[vars]
slice_views = "build/rcf_slice"

[files]
synth = "build/beckum_rcf_1_1/synth.v"
def = "build/beckum_rcf_1_1/final.def"
gds = "build/beckum_rcf_1_1/final.gds"

# The layout reads the kit's own LEF views, whose TopMetal1 via rule and
# TopMetal2 spacing table the flow platform's copies lack.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/beckum_rcf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beckum_rcf_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rcf_slice"
lef = "$slice_views/rcf_slice.lef"
gds = "build/rcf_slice/final.gds"
lib = { slow = "$slice_views/rcf_slice_slow.lib", typical = "$slice_views/rcf_slice_typ.lib", fast = "$slice_views/rcf_slice_fast.lib" }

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

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Release 1.1 is a functional ECO on the routed 1.0 top, which holds no
# spare cells. The cells that it removed are the old cones of the changed
# registers, with the 1.0 repair buffers in them. The fill cells that gave
# way to new cells are named in the ECO's figures report, and the check
# counts no fill. The list is printed by make eco-except from that report.
[frozen]
start = "build/beckum_rcf/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "cells of the replaced cones of the changed registers, with the 1.0 repair buffers in them; no 1.0 cell moved"
except = [
  "_06797_",
  "_06915_",
  "_06920_",
  "_06926_",
  "_06930_",
  "_06934_",
  "_06938_",
  "_06812_",
  "_06827_",
  "_06836_",
  "_06853_",
  "_06865_",
  "_06875_",
  "_06888_",
  "_06900_",
  "_06910_",
  "_06796_",
  "_06914_",
  "_06919_",
  "_06925_",
  "_06929_",
  "_06933_",
  "_06937_",
  "_06811_",
  "_06826_",
  "_06835_",
  "_06810_",
  "_06834_",
  "_06852_",
  "_06864_",
  "_06874_",
  "_06887_",
  "_06899_",
  "_06909_",
  "_06795_",
  "_06792_",
  "_06913_",
  "_06918_",
  "rebuffer22364",
  "_06924_",
  "_06927_",
  "load_slew23664",
  "load_slew23672",
  "_06932_",
  "_06936_",
  "_06935_",
  "load_slew23670",
  "load_slew23671",
  "_06833_",
  "load_slew23667",
  "load_slew23676",
  "_06863_",
  "load_slew23697",
  "load_slew23706",
  "load_slew23709",
  "_06908_",
  "_06786_",
  "_06791_",
  "_06773_",
  "_06911_",
  "_06912_",
  "_06916_",
  "_06917_",
  "_06922_",
  "_06923_",
  "_06921_",
  "_06928_",
  "_06931_",
  "_06809_",
  "_06825_",
  "_06830_",
  "_06832_",
  "_06849_",
  "_06861_",
  "_06862_",
  "_06860_",
  "_06873_",
  "_06886_",
  "_06898_",
  "load_slew23668",
  "_06907_",
  "_06905_",
  "_06790_",
  "load_slew23662",
  "_06808_",
  "_06798_",
  "load_slew23666",
  "_06824_",
  "_06815_",
  "_06845_",
  "_06848_",
  "load_slew23673",
  "_06858_",
  "_06871_",
  "_06872_",
  "load_slew23692",
  "_06884_",
  "_06885_",
  "load_slew23702",
  "_06896_",
  "_06897_",
  "_06895_",
  "_06906_",
  "rebuffer22420",
  "_06904_",
  "_06807_",
  "_06847_",
  "fanout21323",
  "_06823_",
  "_06813_",
  "_06843_",
  "_06772_",
  "_06785_",
  "_06870_",
  "_06883_",
  "_06831_",
  "_06844_",
  "_06894_",
  "_06765_",
  "rebuffer22426",
  "_06784_",
  "_06903_",
  "_06805_",
  "_06803_",
  "_06782_",
  "_06822_",
  "_06841_",
  "_06869_",
  "_06868_",
  "_06771_",
  "_06882_",
  "load_slew23649",
  "load_slew23650",
  "_06893_",
  "_06774_",
  "_06770_",
  "_06764_",
  "_06889_",
  "_06881_",
  "_06880_",
  "_06867_",
  "_06859_",
  "_06857_",
  "_06842_",
  "_06840_",
  "_06839_",
  "_06829_",
  "_06821_",
  "_06817_",
]

# The cone copy of the changed and new registers is 360 cells, with 37 new
# registers and 5 leaf clock buffers, and the repairs on the global route
# and on the routed layout add about 190 buffers and gates. The bound
# leaves a fifth of that repair in hand.
[[goal]]
figure = "cells_added"
max = 700

# Exactly the 149 cells of the replaced cones may go, and no other.
[[goal]]
figure = "cells_removed"
max = 149

[[goal]]
figure = "cells_moved"
max = 0

# The ECO changes the pins of about 880 nets, and the router leads about
# 480 more 1.0 nets round the new wires. The bound leaves about 600 nets in
# hand, a twentieth of the top's 12,943.
[[goal]]
figure = "nets_rerouted"
max = 2000
