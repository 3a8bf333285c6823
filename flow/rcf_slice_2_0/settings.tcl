source [file join [file dirname [info script]] .. rcf_slice settings.tcl]

# NAMES
# The build folder and the constraints carry the release. The module, the
# pin table and the floorplan scripts are those of 1.0.
set design rcf_slice
set floorplan_folder rcf_slice

# REPAIR BEHIND THE TREE
# Each shift scene takes its own corner's wires, and the constraints are
# read again behind each extracted file, so that hold repair sees the hold
# of one-corner timing as the sign-off does.
set hold_scenes_per_corner 1

# REPAIR ON THE ROUTE
# A last stage repairs hold on the extracted route, which the final timing
# stage equals, so a small margin serves. On the first 2.0 top one shift
# path lost 0.107 ns from the global route's estimate to the extraction.
set route_hold_margin 0.03

# USEFUL SKEW
# The bitmap's read data registers sit at the SRAMs' read data pins. The
# SRAM's access takes 6.95 ns at the slow corner, which 7.5 ns leaves no
# room for unless the registers are clocked after the SRAM, so they take a
# delay cell behind their leaves, 0.22 to 0.33 ns at the slow corner
# whatever the leaf's load. A plain buffer gave 0.09 ns on a leaf with one
# of them. Their own paths onward, into the merge and the SRAMs' write
# data, have about 4 ns of slack.
set late_clock_pins {u_bitmap.memory_data*/CLK}
set late_clock_buffer sg13g2_dlygate4sd1_1
