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
# slice's cells took 341,938 um2 against 267,453 um2 in its synthesis, 1.279
# times as much. The 1K synthesis has 268,189 um2 of cells beside 528,335
# um2 of SRAM, so about 871,200 um2 routed, which at 52% needs a core of
# 1,675,300 um2, 1,033.8 um over the 1,620.48 um width. That is 274 rows,
# and one more is kept for the larger spare flops and the hold cells of the
# SRAM inputs.
set die_height 1047.06                 ;# 277 rows, 275 in the core
set pin_start(east) 1021.44            ;# 304 pitches, 25.62 um below the north corner

# PLACEMENT
# Spare flops are scan flops, so a register built from them in metal joins
# a chain through its own scan input and leaves the group's multiplexers
# free. In the 2.2 change the read data gates took the one multiplexer of
# each group round the register read data, and two registers found theirs
# 470 and 478 um away, so a group now holds two.
set spare_cells {sg13g2_sdfrbp_1 2 sg13g2_mux2_1 2 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1}
set spare_scan_flops 1

# The placer leaves the north-west corner empty, since the interface pins
# are on the east edge and the SRAM pins face the logic from the south. On
# the first 1K placement three groups there lay 290 to 493 um from the
# nearest logic cell, so their tiles stay empty.
set spare_keepout {{0 620 210 1047.06} {210 830 410 1047.06}}
