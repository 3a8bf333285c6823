source [file join [file dirname [info script]] .. beckum_rcf_2_1 settings.tcl]

# NAMES
# The 1K top keeps the module, pin table and pin order of 2.2, which are
# those of 1.0, on an outline of its own. The build folder and the
# constraints carry the level's name.
set design beckum_rcf
set floorplan_folder beckum_rcf

# VIEWS
# Every SRAM is the 1024x32. The block list is built from the SRAM's LEF,
# so it is set again behind it.
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
set block_lefs [list $sram_lef build/rcf_slice_1k/rcf_slice.lef]
set block_libs(slow) build/rcf_slice_1k/rcf_slice_slow.lib
set block_libs(typ) build/rcf_slice_1k/rcf_slice_typ.lib
set block_libs(fast) build/rcf_slice_1k/rcf_slice_fast.lib

# FLOORPLAN
# The 1K slice keeps its width, so the arms keep their pitch, and both arms
# and the elbow grow by the slice's extra height. The two taller log SRAMs
# take most of that growth in the elbow, so the corner gap comes back to
# 30 um; at 180 um the top would stand near 49%.
set corner_gap 30.0

# CLOCK TREE
# The 1K slice's cclk registers are reached 1.22 ns after its pin on
# average at the slow corner (1.09 to 1.49 ns, the project's timing figures
# of its routed layout with the planned spare grid), 0.18 ns later than the
# 2.1 slice's.
set slice_cclk_latency 1.22

# SCAN ENABLE INTO THE SLICES
# The 1K slice's views time scan_en, which must reach the pin 1.53 ns
# before the falling rclk edge at the slow corner, where 2.1's hand-off
# view asked 2.80 ns. On the first routed 1K top tclk reached the slices'
# rclk pins 2.10 ns after its edge at the earliest in shift, so with that
# edge at 20 ns and 1.2 ns of uncertainty the pins must see scan_en by
# 19.37 ns. The repairs aim at 18.0 ns, which leaves room for a later tree.
set slice_scan_enable_delay 18.0

# PLACEMENT
# The spare flop is the scan flop, so that a register that a fix wires in
# joins its chain through its own scan input. The elbow's groups take a
# second multiplexer, which the read data gates and the registers' scan
# multiplexers of the 2.2 slice change both wanted. The 2.2 change at the
# top took two nand2 cells and a tie cell, which every elbow group holds.
set spare_cells {sg13g2_sdfrbp_1 2 sg13g2_mux2_1 2 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1}
set spare_scan_flops 1

# The Metal2 straps of the south response strip now run through the
# channel west of the log SRAMs, where spares must not stand on them.
set spare_strap_layers {Metal2}

# On the first routed 1K top the groups beside slice 3 in the south outer
# channel stood 202 to 1,533 um from the nearest logic, so those tiles take
# none. The box holds the tile centres, which lie over the slice.
set spare_keepout {{4230.0 0.0 4430.0 1530.0}}

# GLOBAL ROUTE
# The slices' cclk pins are balanced again on the global route's estimates.
set slice_cclk_route_balance 1
