source [file join [file dirname [info script]] .. rcf_slice_2_1 settings.tcl]

# NAMES
# The 1K slice keeps the module, pin table and floorplan script of 1.0.
set design rcf_slice
set floorplan_folder rcf_slice

# VIEWS
# Every bitmap memory is twice as deep. The 1.0 settings built the block
# views from the 512x32, so they are set again.
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
set block_lefs [list $sram_lef]

# FLOORPLAN
# The width stays, since the top's arm pitch depends on it. The routed 2.1
# slice's cells took 1.279 times the area of its synthesis, so the 1K
# synthesis's 268,189 um2 of cells come to about 342,900 um2, and 348,100
# um2 with the larger spare plan. Beside 528,335 um2 of SRAM that needs
# 1,685,450 um2 of core at 52%, 1,040.1 um over the 1,620.48 um width.
set die_height 1047.06                 ;# 277 rows, 275 in the core
set pin_start(east) 1021.44            ;# 304 pitches, 25.62 um below the north corner

# PLACEMENT
# Spare flops are scan flops, so a register built from them in metal joins
# a chain through its own scan input and leaves the group's multiplexer
# free. The 2.2 change took 12 of its 13 groups east of x = 900 um, round
# the register bus's read data, where the read data gates and the
# registers' scan multiplexers both wanted the one multiplexer of each
# group, and two registers found theirs 470 and 478 um away. The three tile
# columns east of x = 1,000 um take a larger mix. A pitch of 175 um up cuts
# the core into six lines, so no row lies more than 188 um from a group.
# With three scan flops and two multiplexers a group there, the 2.2 change
# mapped onto the routed slice still left PIN_FAIL[1] 224 um from its
# spare, since its eight registers sit within 110 um of each other, and
# one read data multiplexer 239 um from its own, the fifth of a cluster
# at x = 1,075 um. Those groups therefore take four of each.
set spare_cells {sg13g2_sdfrbp_1 2 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1}
set spare_cells_register {sg13g2_sdfrbp_1 4 sg13g2_mux2_1 4 sg13g2_a22oi_1 2 sg13g2_a21oi_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 4 sg13g2_inv_1 3 sg13g2_buf_2 1}
set spare_register_from 1000.0
set spare_pitch {200.0 175.0}
set spare_scan_flops 1

# The placer leaves the north-west corner empty, since the interface pins
# are on the east edge and the SRAM pins face the logic from the south. On
# the first placement with this grid four groups there lay 213 to 500 um
# from the nearest logic cell, so their tiles stay empty.
set spare_keepout {{0 520 210 1047.06} {210 870 410 1047.06}}

# CLOCK TREE
# Leaves take seven sinks, one under the limit that a change in metal holds
# a leaf to, so that a spare flop wired as a register can join any leaf
# near it. With eight, the 2.2 change mapped onto the routed slice found
# only 2 of the 22 leaves within 120 um of the spare flops beside the
# PIN_FAIL logic with room, and three of its registers took spares 244 to
# 261 um away.
set cts_cluster_size 7
