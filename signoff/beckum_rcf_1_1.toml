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
# registers, with the 1.0 repair buffers in them, and the fill cells that
# gave way to new cells. The list is printed by make eco-except from the
# ECO's figures report.
[frozen]
start = "build/beckum_rcf/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "cells of the replaced cones of the changed registers and the fill cells that gave way to the new cells; no 1.0 cell moved"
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
  "FILLER_921_8398",
  "FILLER_921_8400",
  "FILLER_929_8398",
  "FILLER_929_8400",
  "FILLER_933_8449",
  "FILLER_936_8454",
  "FILLER_938_8497",
  "FILLER_939_8443",
  "FILLER_941_7547",
  "FILLER_942_7289",
  "FILLER_942_7293",
  "FILLER_942_7295",
  "FILLER_942_7343",
  "FILLER_942_7559",
  "FILLER_942_7775",
  "FILLER_942_7779",
  "FILLER_942_7998",
  "FILLER_944_7420",
  "FILLER_944_7436",
  "FILLER_944_7440",
  "FILLER_944_7458",
  "FILLER_944_7476",
  "FILLER_944_7480",
  "FILLER_944_7482",
  "FILLER_944_7487",
  "FILLER_944_7491",
  "FILLER_946_7568",
  "FILLER_947_7447",
  "FILLER_947_7464",
  "FILLER_947_7466",
  "FILLER_947_7484",
  "FILLER_947_7486",
  "FILLER_947_7492",
  "FILLER_947_7569",
  "FILLER_947_7577",
  "FILLER_948_7288",
  "FILLER_948_7292",
  "FILLER_948_7493",
  "FILLER_949_7492",
  "FILLER_949_7500",
  "FILLER_950_7308",
  "FILLER_950_7335",
  "FILLER_950_7337",
  "FILLER_950_7531",
  "FILLER_950_7539",
  "FILLER_950_7547",
  "FILLER_950_7555",
  "FILLER_950_7563",
  "FILLER_950_7571",
  "FILLER_950_7579",
  "FILLER_950_7581",
  "FILLER_950_8065",
  "FILLER_950_8073",
  "FILLER_950_8081",
  "FILLER_950_8089",
  "FILLER_950_8097",
  "FILLER_950_8105",
  "FILLER_950_8113",
  "FILLER_950_8121",
  "FILLER_950_8129",
  "FILLER_951_7489",
  "FILLER_951_7497",
  "FILLER_951_7502",
  "FILLER_951_7518",
  "FILLER_951_7526",
  "FILLER_951_7530",
  "FILLER_951_7532",
  "FILLER_951_7542",
  "FILLER_951_7550",
  "FILLER_951_7555",
  "FILLER_951_7563",
  "FILLER_951_7571",
  "FILLER_951_7682",
  "FILLER_951_7684",
  "FILLER_951_7728",
  "FILLER_951_7732",
  "FILLER_951_7734",
  "FILLER_951_7753",
  "FILLER_951_7757",
  "FILLER_951_7759",
  "FILLER_951_7799",
  "FILLER_951_7807",
  "FILLER_952_7466",
  "FILLER_952_7474",
  "FILLER_952_7482",
  "FILLER_952_7490",
  "FILLER_952_7520",
  "FILLER_952_7524",
  "FILLER_953_7360",
  "FILLER_953_7364",
  "FILLER_953_7402",
  "FILLER_953_7410",
  "FILLER_954_7374",
  "FILLER_954_7394",
  "FILLER_954_7398",
  "FILLER_954_7433",
  "FILLER_954_7437",
  "FILLER_954_7520",
  "FILLER_955_7564",
  "FILLER_955_8009",
  "FILLER_955_8017",
  "FILLER_955_8025",
  "FILLER_955_8033",
  "FILLER_955_8041",
  "FILLER_955_8291",
  "FILLER_955_8295",
  "FILLER_956_7262",
  "FILLER_956_7270",
  "FILLER_956_7272",
  "FILLER_956_7282",
  "FILLER_956_7286",
  "FILLER_956_7317",
  "FILLER_956_7467",
  "FILLER_956_7469",
  "FILLER_956_7475",
  "FILLER_956_7500",
  "FILLER_956_7874",
  "FILLER_956_7878",
  "FILLER_956_8258",
  "FILLER_956_8262",
  "FILLER_956_8311",
  "FILLER_956_8319",
  "FILLER_957_7132",
  "FILLER_957_7136",
  "FILLER_957_7373",
  "FILLER_957_7390",
  "FILLER_957_7502",
  "FILLER_957_7656",
  "FILLER_957_7658",
  "FILLER_964_8559",
  "FILLER_964_8567",
  "FILLER_969_8398",
  "FILLER_970_8488",
  "FILLER_970_8496",
  "FILLER_977_8398",
  "FILLER_977_8406",
  "FILLER_977_8430",
  "FILLER_978_8398",
  "FILLER_978_8402",
  "FILLER_980_8467",
  "FILLER_980_8475",
  "FILLER_980_8477",
  "FILLER_981_8398",
  "FILLER_981_8402",
  "FILLER_982_8398",
  "FILLER_982_8402",
  "FILLER_985_8398",
  "FILLER_985_8402",
  "FILLER_986_8398",
  "FILLER_986_8402",
  "FILLER_1020_7005",
  "FILLER_1020_7500",
  "FILLER_1020_7504",
  "FILLER_1020_7518",
  "FILLER_1020_7522",
  "FILLER_1020_7532",
  "FILLER_1020_7540",
  "FILLER_1020_7548",
  "FILLER_1020_7556",
  "FILLER_1020_7564",
  "FILLER_1020_7570",
  "FILLER_1020_7578",
  "FILLER_1020_7586",
  "FILLER_1020_7594",
  "FILLER_1020_7602",
  "FILLER_1020_7610",
  "FILLER_1020_7618",
  "FILLER_1020_7626",
  "FILLER_1020_7634",
  "FILLER_1020_7642",
  "FILLER_1020_7650",
  "FILLER_1020_7658",
  "FILLER_1020_7666",
  "FILLER_1020_7674",
  "FILLER_1020_7682",
  "FILLER_1020_7690",
  "FILLER_1020_7698",
  "FILLER_1020_7706",
  "FILLER_1020_7714",
  "FILLER_1020_7722",
  "FILLER_1020_7730",
  "FILLER_1020_7738",
  "FILLER_1020_7746",
  "FILLER_1020_7754",
  "FILLER_1020_7762",
  "FILLER_1020_7790",
  "FILLER_1020_7798",
  "FILLER_1020_7851",
  "FILLER_1020_7855",
  "FILLER_1020_7872",
  "FILLER_1020_7880",
  "FILLER_1020_7914",
  "FILLER_1020_7923",
  "FILLER_1020_7931",
  "FILLER_1020_7939",
  "FILLER_1020_7947",
  "FILLER_1020_7955",
  "FILLER_1020_7963",
  "FILLER_1020_8214",
  "FILLER_1020_8222",
  "FILLER_1021_7221",
  "FILLER_1021_7225",
  "FILLER_1021_7241",
  "FILLER_1021_7245",
  "FILLER_1021_7355",
  "FILLER_1021_7357",
  "FILLER_1021_7383",
  "FILLER_1021_7507",
  "FILLER_1021_7515",
  "FILLER_1021_7523",
  "FILLER_1021_7531",
  "FILLER_1021_7539",
  "FILLER_1021_7547",
  "FILLER_1021_7551",
  "FILLER_1021_7553",
  "FILLER_1021_7558",
  "FILLER_1021_7566",
  "FILLER_1021_7574",
  "FILLER_1021_7588",
  "FILLER_1021_7596",
  "FILLER_1021_7604",
  "FILLER_1021_7612",
  "FILLER_1021_7620",
  "FILLER_1021_7628",
  "FILLER_1021_7636",
  "FILLER_1021_7664",
  "FILLER_1021_7672",
  "FILLER_1021_7680",
  "FILLER_1021_7688",
  "FILLER_1021_7690",
  "FILLER_1021_7977",
  "FILLER_1022_7366",
  "FILLER_1022_7416",
  "FILLER_1022_7506",
  "FILLER_1022_7545",
  "FILLER_1022_7553",
  "FILLER_1022_7561",
  "FILLER_1022_7569",
  "FILLER_1022_7571",
  "FILLER_1022_7607",
  "FILLER_1022_7615",
  "FILLER_1022_7623",
  "FILLER_1022_7631",
  "FILLER_1022_7639",
  "FILLER_1022_7641",
  "FILLER_1022_7752",
  "FILLER_1022_7756",
  "FILLER_1023_7251",
  "FILLER_1023_7615",
  "FILLER_1023_7619",
  "FILLER_1023_7638",
  "FILLER_1023_7640",
  "FILLER_1023_7676",
  "FILLER_1023_7684",
  "FILLER_1023_7692",
  "FILLER_1024_7250",
  "FILLER_1024_7429",
  "FILLER_1024_7433",
  "FILLER_1024_7443",
  "FILLER_1024_7450",
  "FILLER_1024_7588",
  "FILLER_1024_7596",
  "FILLER_1024_7632",
  "FILLER_1024_7640",
  "FILLER_1024_7646",
  "FILLER_1024_7654",
  "FILLER_1025_7297",
  "FILLER_1025_7305",
  "FILLER_1025_7313",
  "FILLER_1025_7321",
  "FILLER_1025_7329",
  "FILLER_1025_7333",
  "FILLER_1025_7403",
  "FILLER_1025_7416",
  "FILLER_1025_7424",
  "FILLER_1025_7432",
  "FILLER_1025_7436",
  "FILLER_1025_7451",
  "FILLER_1025_7453",
  "FILLER_1025_7535",
  "FILLER_1025_7539",
  "FILLER_1025_7613",
  "FILLER_1025_7621",
  "FILLER_1025_7629",
  "FILLER_1026_7370",
  "FILLER_1026_7372",
  "FILLER_1026_7416",
  "FILLER_1026_7420",
  "FILLER_1026_7422",
  "FILLER_1026_7429",
  "FILLER_1026_7469",
  "FILLER_1026_7511",
  "FILLER_1026_7515",
  "FILLER_1026_7525",
  "FILLER_1026_7533",
  "FILLER_1026_7541",
  "FILLER_1026_7549",
  "FILLER_1026_7557",
  "FILLER_1026_7565",
  "FILLER_1026_7569",
  "FILLER_1026_7578",
  "FILLER_1026_7586",
  "FILLER_1026_7594",
  "FILLER_1026_7633",
  "FILLER_1026_7673",
  "FILLER_1026_7681",
  "FILLER_1026_7689",
  "FILLER_1027_7243",
  "FILLER_1027_7309",
  "FILLER_1027_7317",
  "FILLER_1027_7325",
  "FILLER_1027_7333",
  "FILLER_1027_7341",
  "FILLER_1027_7349",
  "FILLER_1027_7466",
  "FILLER_1027_7516",
  "FILLER_1027_7524",
  "FILLER_1027_7532",
  "FILLER_1027_7540",
  "FILLER_1027_7623",
  "FILLER_1027_7625",
  "FILLER_1027_7676",
  "FILLER_1027_7684",
  "FILLER_1027_7692",
  "FILLER_1027_7837",
  "FILLER_1027_7839",
  "FILLER_1027_7844",
  "FILLER_1027_7852",
  "FILLER_1027_7860",
  "FILLER_1027_7868",
  "FILLER_1027_7876",
  "FILLER_1027_7884",
  "FILLER_1027_7892",
  "FILLER_1027_7900",
  "FILLER_1027_7908",
  "FILLER_1027_7916",
  "FILLER_1027_7924",
  "FILLER_1027_7932",
  "FILLER_1027_7940",
  "FILLER_1027_7948",
  "FILLER_1028_7371",
  "FILLER_1028_7379",
  "FILLER_1028_7383",
  "FILLER_1028_7385",
  "FILLER_1028_7409",
  "FILLER_1028_7417",
  "FILLER_1028_7425",
  "FILLER_1028_7433",
  "FILLER_1028_7441",
  "FILLER_1028_7482",
  "FILLER_1028_7490",
  "FILLER_1028_7541",
  "FILLER_1028_7549",
  "FILLER_1028_7682",
  "FILLER_1028_7851",
  "FILLER_1028_7859",
  "FILLER_1028_7867",
  "FILLER_1029_7337",
  "FILLER_1029_7345",
  "FILLER_1029_7353",
  "FILLER_1029_7361",
  "FILLER_1029_7369",
  "FILLER_1029_7377",
  "FILLER_1029_7467",
  "FILLER_1029_7475",
  "FILLER_1029_7483",
  "FILLER_1029_7491",
  "FILLER_1029_7499",
  "FILLER_1029_7503",
  "FILLER_1030_7374",
  "FILLER_1030_7382",
  "FILLER_1030_7390",
  "FILLER_1030_7398",
  "FILLER_1030_7406",
  "FILLER_1030_7408",
  "FILLER_1030_7459",
  "FILLER_1030_7461",
  "FILLER_1031_7497",
  "FILLER_1031_7505",
  "FILLER_1031_7513",
  "FILLER_1031_7521",
  "FILLER_1031_7544",
  "FILLER_1031_7548",
  "FILLER_1031_7553",
  "FILLER_1031_7561",
  "FILLER_1031_7598",
  "FILLER_1031_7606",
  "FILLER_1032_7434",
  "FILLER_1032_7442",
  "FILLER_1032_7446",
  "FILLER_1032_7448",
  "FILLER_1032_7502",
  "FILLER_1032_7510",
  "FILLER_1032_7518",
  "FILLER_1032_7607",
  "FILLER_1032_7615",
  "FILLER_1032_7623",
  "FILLER_1032_7631",
  "FILLER_1032_7635",
  "FILLER_1032_7637",
  "FILLER_1032_7696",
  "FILLER_1032_7698",
  "FILLER_1033_7453",
  "FILLER_1033_7457",
  "FILLER_1033_7459",
  "FILLER_1033_7482",
  "FILLER_1033_7493",
  "FILLER_1033_7501",
  "FILLER_1033_7509",
  "FILLER_1033_7517",
  "FILLER_1033_7527",
  "FILLER_1033_7531",
  "FILLER_1033_7543",
  "FILLER_1033_7551",
  "FILLER_1033_7644",
  "FILLER_1033_7652",
  "FILLER_1033_7660",
  "FILLER_1033_7668",
  "FILLER_1033_7676",
  "FILLER_1033_7680",
  "FILLER_1033_7721",
  "FILLER_1033_7729",
  "FILLER_1033_7737",
  "FILLER_1033_7745",
  "FILLER_1033_7753",
  "FILLER_1035_7433",
  "FILLER_1035_7441",
  "FILLER_1035_7449",
  "FILLER_1035_7457",
  "FILLER_1035_7469",
  "FILLER_1035_7475",
  "FILLER_1035_7487",
  "FILLER_1035_7495",
  "FILLER_1035_7503",
  "FILLER_1035_7511",
  "FILLER_1035_7528",
  "FILLER_1036_7453",
  "FILLER_1036_7475",
  "FILLER_1036_7491",
  "FILLER_1036_7745",
  "FILLER_1036_7753",
  "FILLER_1036_7761",
  "FILLER_1036_7769",
  "FILLER_1036_7777",
  "FILLER_1037_7642",
  "FILLER_1038_7481",
  "FILLER_1038_7497",
  "FILLER_1038_7501",
  "FILLER_1038_7587",
  "FILLER_1038_7595",
  "FILLER_1038_7603",
  "FILLER_1038_7611",
  "FILLER_1038_7619",
  "FILLER_1039_7441",
  "FILLER_1039_7449",
  "FILLER_1039_7456",
  "FILLER_1039_7458",
  "FILLER_1039_7465",
  "FILLER_1039_7473",
  "FILLER_1039_7481",
  "FILLER_1039_7485",
  "FILLER_1039_7541",
  "FILLER_1039_7549",
  "FILLER_1039_7557",
  "FILLER_1039_7565",
  "FILLER_1039_7573",
  "FILLER_1040_7470",
  "FILLER_1040_7478",
  "FILLER_1040_7488",
  "FILLER_1040_7545",
  "FILLER_1040_7553",
  "FILLER_1040_7561",
  "FILLER_1040_7569",
  "FILLER_1040_7577",
  "FILLER_1040_7579",
  "FILLER_1041_7583",
  "FILLER_1042_7438",
  "FILLER_1042_7446",
  "FILLER_1042_7454",
  "FILLER_1042_7456",
  "FILLER_1042_7461",
  "FILLER_1042_7469",
  "FILLER_1042_7477",
  "FILLER_1042_7485",
  "FILLER_1042_7493",
  "FILLER_1043_7482",
  "FILLER_1043_7539",
  "FILLER_1043_7543",
  "FILLER_1043_7562",
  "FILLER_1043_7570",
  "FILLER_1043_7572",
  "FILLER_1043_7685",
  "FILLER_1043_7693",
  "FILLER_1043_7701",
  "FILLER_1043_7709",
  "FILLER_1043_7717",
  "FILLER_1043_7719",
  "FILLER_1045_7457",
  "FILLER_1045_7465",
  "FILLER_1045_7473",
  "FILLER_1045_7475",
  "FILLER_1046_7415",
  "FILLER_1046_7423",
  "FILLER_1046_7431",
  "FILLER_1046_7439",
  "FILLER_1046_7447",
  "FILLER_1046_7455",
  "FILLER_1046_7485",
  "FILLER_1047_7680",
  "FILLER_1047_7688",
  "FILLER_1047_7696",
  "FILLER_1047_7704",
  "FILLER_1047_7712",
  "FILLER_1047_7720",
  "FILLER_1047_7724",
  "FILLER_1049_7964",
  "FILLER_1049_7972",
  "FILLER_1051_7740",
  "FILLER_1051_7748",
  "FILLER_1051_7756",
  "FILLER_1051_7764",
  "FILLER_1051_7772",
  "FILLER_1053_7931",
  "FILLER_1053_7935",
  "FILLER_1055_7482",
  "FILLER_1055_7498",
  "FILLER_1055_7506",
  "FILLER_1055_7514",
  "FILLER_1056_7488",
  "FILLER_1056_7496",
  "FILLER_1056_7607",
  "FILLER_1056_7611",
  "FILLER_1061_7499",
  "FILLER_1062_7935",
  "FILLER_1062_7939",
  "FILLER_1062_7941",
  "FILLER_797_8871",
  "FILLER_823_8871",
  "FILLER_874_8585",
  "FILLER_874_8593",
  "FILLER_875_8634",
  "FILLER_881_8766",
  "FILLER_896_8645",
  "FILLER_899_8670",
  "FILLER_900_8641",
  "FILLER_901_8587",
  "FILLER_901_8595",
  "FILLER_911_8791",
  "FILLER_911_8799",
  "FILLER_917_8630",
  "FILLER_928_8497",
  "FILLER_928_8505",
  "FILLER_928_8779",
  "FILLER_928_8787",
  "FILLER_943_7794",
  "FILLER_944_7503",
  "FILLER_944_8506",
  "FILLER_944_8510",
  "FILLER_945_7771",
  "FILLER_945_7775",
  "FILLER_945_7979",
  "FILLER_946_7375",
  "FILLER_946_7516",
  "FILLER_949_7537",
  "FILLER_949_7541",
  "FILLER_950_7793",
  "FILLER_950_7797",
  "FILLER_950_7810",
  "FILLER_950_7818",
  "FILLER_950_7826",
  "FILLER_950_7834",
  "FILLER_951_7510",
  "FILLER_951_7815",
  "FILLER_952_7499",
  "FILLER_952_7503",
  "FILLER_952_7505",
  "FILLER_953_7384",
  "FILLER_953_7388",
  "FILLER_953_7449",
  "FILLER_953_7457",
  "FILLER_953_7469",
  "FILLER_953_7477",
  "FILLER_953_7481",
  "FILLER_953_7517",
  "FILLER_955_7893",
  "FILLER_956_7300",
  "FILLER_965_8802",
  "FILLER_974_8627",
  "FILLER_974_8635",
  "FILLER_1020_7971",
  "FILLER_1020_7979",
  "FILLER_1020_7983",
  "FILLER_1020_7985",
  "FILLER_1021_7644",
  "FILLER_1021_7993",
  "FILLER_1022_7820",
  "FILLER_1024_7701",
  "FILLER_1025_8053",
  "FILLER_1026_7768",
  "FILLER_1026_7816",
  "FILLER_1026_7824",
  "FILLER_1026_7828",
  "FILLER_1026_7834",
  "FILLER_1026_7842",
  "FILLER_1027_7398",
  "FILLER_1027_7402",
  "FILLER_1027_7619",
  "FILLER_1027_7636",
  "FILLER_1027_7640",
  "FILLER_1027_7722",
  "FILLER_1027_7768",
  "FILLER_1027_7776",
  "FILLER_1028_7627",
  "FILLER_1028_7635",
  "FILLER_1028_7690",
  "FILLER_1028_7740",
  "FILLER_1029_7452",
  "FILLER_1029_7456",
  "FILLER_1030_7427",
  "FILLER_1030_7431",
  "FILLER_1030_7573",
  "FILLER_1031_7612",
  "FILLER_1031_7629",
  "FILLER_1032_7642",
  "FILLER_1032_7646",
  "FILLER_1032_7648",
  "FILLER_1032_7666",
  "FILLER_1032_7674",
  "FILLER_1032_7682",
  "FILLER_1032_7690",
  "FILLER_1033_7563",
  "FILLER_1033_7571",
  "FILLER_1033_7579",
  "FILLER_1033_7593",
  "FILLER_1034_7542",
  "FILLER_1034_7550",
  "FILLER_1034_7554",
  "FILLER_1034_7566",
  "FILLER_1035_7425",
  "FILLER_1035_7532",
  "FILLER_1035_7534",
  "FILLER_1037_7568",
  "FILLER_1037_7690",
  "FILLER_1037_7698",
  "FILLER_1038_7632",
  "FILLER_1040_7462",
  "FILLER_1041_7711",
  "FILLER_1041_7719",
  "FILLER_1048_7568",
  "FILLER_1051_7505",
  "FILLER_1051_7513",
  "FILLER_1051_7730",
  "FILLER_1051_7734",
  "FILLER_1059_7763",
  "FILLER_1063_7893",
  "FILLER_1063_7897",
  "FILLER_1073_7001",
  "FILLER_796_8871",
  "FILLER_797_8879",
  "FILLER_822_8871",
  "FILLER_822_8879",
  "FILLER_875_8642",
  "FILLER_878_7683",
  "FILLER_881_8758",
  "FILLER_895_8644",
  "FILLER_897_8640",
  "FILLER_901_8640",
  "FILLER_914_8626",
  "FILLER_914_8634",
  "FILLER_918_8493",
  "FILLER_918_8501",
  "FILLER_943_7563",
  "FILLER_943_7798",
  "FILLER_944_7516",
  "FILLER_944_7555",
  "FILLER_944_7559",
  "FILLER_944_7561",
  "FILLER_944_8498",
  "FILLER_946_7367",
  "FILLER_952_7397",
  "FILLER_952_7405",
  "FILLER_953_8010",
  "FILLER_953_8018",
  "FILLER_955_8002",
  "FILLER_955_8049",
  "FILLER_965_8810",
  "FILLER_966_8792",
  "FILLER_966_8800",
  "FILLER_976_8664",
  "FILLER_976_8672",
  "FILLER_1026_7879",
  "FILLER_1026_7887",
  "FILLER_1027_7301",
  "FILLER_1027_7390",
  "FILLER_1027_7956",
  "FILLER_1027_7964",
  "FILLER_1027_7972",
  "FILLER_1027_8055",
  "FILLER_1027_8063",
  "FILLER_1028_7895",
  "FILLER_1028_7903",
  "FILLER_1031_8505",
  "FILLER_1033_7368",
  "FILLER_1033_7372",
  "FILLER_1033_7374",
  "FILLER_1034_7375",
  "FILLER_1034_7383",
  "FILLER_1034_7385",
  "FILLER_1034_7625",
  "FILLER_1034_7629",
  "FILLER_1034_8461",
  "FILLER_1035_7686",
  "FILLER_1036_7647",
  "FILLER_1037_7576",
  "FILLER_1037_7584",
  "FILLER_1037_7592",
  "FILLER_1037_7596",
  "FILLER_1040_7501",
  "FILLER_1041_7465",
  "FILLER_1042_7430",
  "FILLER_1045_7713",
  "FILLER_1047_7117",
  "FILLER_1047_8266",
  "FILLER_1048_7134",
  "FILLER_1048_7576",
  "FILLER_1049_7237",
  "FILLER_1049_7241",
  "FILLER_1049_7243",
  "FILLER_1050_7465",
  "FILLER_1052_7466",
  "FILLER_1055_7490",
  "FILLER_1058_7564",
  "FILLER_1058_7572",
  "FILLER_1059_7538",
  "FILLER_1060_8194",
  "FILLER_1060_8202",
  "FILLER_1061_7515",
  "FILLER_1061_7523",
  "FILLER_1062_7500",
  "FILLER_1062_7879",
  "FILLER_1062_7911",
  "FILLER_1062_7919",
  "FILLER_1063_7495",
  "FILLER_1073_7265",
  "FILLER_1076_8470",
  "FILLER_1076_8487",
  "FILLER_1077_8492",
  "FILLER_1077_8506",
  "FILLER_1079_8548",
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
