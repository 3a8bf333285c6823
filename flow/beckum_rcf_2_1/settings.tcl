source [file join [file dirname [info script]] .. beckum_rcf_2_0 settings.tcl]

# NAMES
# Release 2.1 keeps the module, pin table and floorplan of 2.0, which are
# those of 1.0. The build folder and the constraints carry the release.
set design beckum_rcf
set floorplan_folder beckum_rcf

# VIEWS
# The slices are the 2.1 slice, built from the same sources at the same
# period.
set block_lefs [list $sram_lef build/rcf_slice_2_1/rcf_slice.lef]
set block_libs(slow) build/rcf_slice_2_1/rcf_slice_slow.lib
set block_libs(typ) build/rcf_slice_2_1/rcf_slice_typ.lib
set block_libs(fast) build/rcf_slice_2_1/rcf_slice_fast.lib

# FLOORPLAN

# PLACEMENT
# Spare cell groups, one set of the mix a tile, sized for a 16-bit fix
# within 200 um (specification, section Spare cells).
set spare_cells {sg13g2_dfrbp_1 2 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1}
set spare_pitch {190.0 190.0}

# Outside the elbow the logic is bus wiring, repeaters and port buffers. A
# metal-only fix there re-drives, inverts or gates a bus bit, so those
# tiles take only that much and a tie cell.
set spare_cells_outside {sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1}

# CLOCK TREE
# The root sinks of both rclk muxes take a second delay cell. On the first
# whole sign-off of the 2.1 top the rclk0 reset synchronizers were reached
# 1.345 ns before tclk's mean arrival in shift at the slow corner (1.949
# against 3.294 ns), and with the cell on rclk0 alone the rclk1 ones 1.313
# ns before it, over the sign-off's 1.2 ns for port registers. In func the
# rclk1 sinks kept 1.75 ns of setup into the slices' rclk_rst_n. With the
# slices' port diodes on their pins the top's tree came out 0.27 ns later
# and the rclk0 synchronizers stood 1.233 ns before the mean (2.246 against
# 3.479 ns), so both cells are the longer delay gate, about 0.28 ns more at
# the slow corner; the synchronizers had 1.69 ns of setup into the slices.
set root_sink_extra_cells {u_rclk0_mux.u_cell sg13g2_dlygate4sd3_1 u_rclk1_mux.u_cell sg13g2_dlygate4sd3_1}

# The 2.1 slice's cclk registers are reached 1.04 ns after its pin on
# average at the slow corner (0.95 to 1.35 ns, the project's timing figures
# of its first routed layout), 0.06 ns earlier than the 2.0 slice's.
set slice_cclk_latency 1.04

# REPAIR BEHIND THE TREE
# The global route stage estimates wires from the extraction rules, scaled
# by corner. The layer values read the 2.0 top's clock nets 26% heavier
# than extracted and put the cclk tree up to 0.79 ns late, which cost 660
# hold cells that the extracted route does not need (record Top hold
# repair of release 2.0).
set route_estimate_rules 1

# With those estimates the tree and global route stages keep 0.05 ns of
# hold in hand rather than 0.10, and the route repair keeps its 0.08 ns on
# the extracted route. On trial 2.1 tops 0.05 took 1,249 hold cells where
# 0.10 took 1,371 (55.15% and 55.45% utilization).
set hold_margin 0.05

# The global route stage gives the setup slack that is left to smaller
# cells before hold is repaired. On a trial 2.1 top it sized 437 cells down
# and took utilization from 55.15% to 54.92%, with setup +0.41 ns worst.
set route_recover_power 100

# Flat timing counts an output's hold from the register nearest the
# block's mean cclk arrival, which lies in a slice and reaches up to
# 0.13 ns less hold than the top alone reads (record Flat output hold
# across the 2.0 levels). The repairs therefore hold the pass/fail and scan
# outputs to that much more, and final timing keeps the constraints as
# written. The other shift outputs kept 0.08 ns of flat hold without it on
# a trial 2.1 top, and it cost 41 hold cells there (record Top hold cells
# of release 2.1).
set output_hold_margin 0.13
set output_hold_ports {func cclk {pf_fail* scan_out*} shift tclk {pf_fail* scan_out*}}

# The slices' elastic buffer registers capture scan_en on the falling tclk
# edge, at 20.83 ns at the slow corner in flat timing (20 ns, 2.45 ns of
# clock, less 1.2 ns of uncertainty and 0.42 ns of setup), and slice 3
# takes 3.05 ns from its pin. The port's input delay puts scan_en on the
# port at 13.4 ns, so the slice pins must see it by 17.7 ns; the repairs
# aim at 17.0 ns. Unbounded, the tree took 4.9 ns to slice 3 on a trial 2.1
# top and flat shift setup missed by 0.53 ns.
set slice_scan_enable_delay 17.0

# REPAIR ON THE ROUTE
