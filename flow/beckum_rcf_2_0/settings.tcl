source [file join [file dirname [info script]] .. beckum_rcf settings.tcl]

# NAMES
# The build folder and the constraints carry the release. The module, the
# pin table and the floorplan scripts are those of 1.0.
set design beckum_rcf
set floorplan_folder beckum_rcf

# VIEWS
# The slices are the 2.0 slice, built from the same sources at the same
# period.
set block_lefs [list $sram_lef build/rcf_slice_2_0/rcf_slice.lef]
set block_libs(slow) build/rcf_slice_2_0/rcf_slice_slow.lib
set block_libs(typ) build/rcf_slice_2_0/rcf_slice_typ.lib
set block_libs(fast) build/rcf_slice_2_0/rcf_slice_fast.lib

# REPAIR BEHIND THE TREE
# Each shift scene takes its own corner's wires, and the constraints are
# read again behind each extracted file, so that hold repair sees the hold
# of one-corner timing as the sign-off does.
set hold_scenes_per_corner 1

# REPAIR ON THE ROUTE
# A last stage repairs hold on the extracted route, which the final timing
# stage equals. On the first 2.0 top one shift path lost 0.107 ns from the
# global route's estimate to the extraction. Flat timing across the
# slices takes the shift port budgets from a later mean tclk arrival than
# the top alone does, and a margin of 0.03 ns left scan_en into the record
# queues 0.039 ns short there at the slow corner. 0.10 ns took 1,079 cells
# and 7.47% of the area, so the margin is 0.08 ns.
set route_hold_margin 0.08

# The route repair of the top also mends slew and setup. A weak gate that
# the detailed route left driving 0.21 pF round the elbow cost one path
# 2.5 ns, which no estimate had shown.
set route_repair_setup_margin 0.05

# CLOCK TREE
# The rclk reset synchronizers and the top's other rclk sinks hang on a
# delay cell at their clock mux, ahead of the slices' rclk pins, so that
# rclk_rst_n leaves early enough for the slices' falling edge. The delay
# keeps them within 1.2 ns of tclk's mean arrival in shift, where they are
# port registers. Sinks over 300 um from the mux take a strong buffer of
# their own, for the clock pin slew.
set root_sink_muxes {u_rclk0_mux.u_cell u_rclk1_mux.u_cell}
set root_sink_buffer sg13g2_dlygate4sd3_1
set root_sink_reach 300.0
set balance_buffer_strong sg13g2_buf_8

# In shift tclk is the root of every tree, so its buffers ahead of the
# clock muxes are strong ones.
set tclk_trunk_buffer sg13g2_buf_8

# The 2.0 slice's cclk registers are reached 1.05 ns after its pin on
# average at the slow corner (its whole sign-off), and its read data
# registers up to 0.36 ns later, which its model gives as its latest path.
set slice_cclk_latency 1.05
