source [file join [file dirname [info script]] .. rcf_slice_2_0 settings.tcl]

# NAMES
# Release 2.1 keeps the module, pin table and floorplan of 2.0, which are
# those of 1.0. The build folder and the constraints carry the release.
set design rcf_slice
set floorplan_folder rcf_slice

# FLOORPLAN

# PLACEMENT
# Spare cell groups, one set of the mix a tile, sized for a 16-bit fix
# within 200 um (specification, section Spare cells).
set spare_cells {sg13g2_dfrbp_1 2 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1}
set spare_pitch {200.0 190.0}

# CLOCK TREE
# The read data registers' delay cells each drive four clock pins at most.
# On the first 2.1 slice one drove eight, and twelve pins had 158 ps of
# clock slew at the typical corner against 150 ps; in 2.0 four passed.
set late_clock_fanout 4

# The tree builder put the rclk pin's diode behind the root buffer, so the
# pin reached only that buffer's 0.31 um2 of gate, and the top's wires into
# the south slices' rclk pins broke the antenna ratio at 506 against 200.
set port_diodes_on_ports 1

# REPAIR BEHIND THE TREE
# The repairs take the rclk_rst_n budget from the falling edge's mean
# arrival, as the sign-off does. Without it they timed that reset 0.8 ns
# early, and the slice with its port diodes on the ports failed recovery
# into the elastic buffer's write pointer by 0.059 ns at the slow corner.
set falling_clock_arrival 1

# REPAIR ON THE ROUTE
