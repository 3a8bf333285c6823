# VIEWS
set block_lefs [list $sram_lef]
set block_libs(slow) {}
set block_libs(typ) {}
set block_libs(fast) {}

# FLOORPLAN
set die_width 1630.08                  ;# 3396 sites
# The routed core of 721.98 um at 54.79% needs 721.98 x 54.79 / 52 = 760.7 um, so 201 core rows.
set die_height 767.34                  ;# 203 rows
set core_space {3.78 3.78 4.8 4.8}     ;# bottom top left right
set sram_orient MX                     ;# pin edge faces north
set sram_halo 5.0
set utilization_target 0.52
set utilization_tolerance 0.04
set gap_density_limit 0.75

# PINS
# The pitch is a whole number of tracks across and up (7 x 0.48, 8 x 0.42),
# so the pins stay on the top's grid when the slice is transposed.
set pin_pitch 3.36
set pin_layer(east) Metal3
set pin_layer(south) Metal2
set pin_start(east) 742.56             ;# 221 pitches, about 24 um below the north corner

# POWER GRID
# Straps are 10 um wide with 33.68 um between them, which also meets the
# wide-line spacing of TopMetal2 that the top lays on them. The pitch is 26
# pin pitches and divides the slice pitch of an arm, 1659.84 um, into 19, so
# the straps of both slices of an arm line up with one top grid.
set rail_width 0.44
set strap_width 10.0
set strap_pitch 87.36
set strap_offset 20.0
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0
set sram_stripe_offset 6.0

# SCAN
set scan_chains 2
set sync_first_stage {*.stage\[0\]*}

# PLACEMENT
set place_density 0.60
set port_diodes 1

# ROUTING
# Metal2 carries most pin access among the dense cells, so it is derated
# hardest.
set min_layer Metal2
set max_layer Metal5
set layer_adjustment(Metal2) 0.65
set layer_adjustment(Metal3) 0.5
set layer_adjustment(Metal4) 0.15
set layer_adjustment(Metal5) 0.15

# SHIFT SKEW BUDGET
# In shift mode the top brings tclk to rclk up to this much before or
# after cclk.
set shift_pin_skew {rclk 2.0}

# CLOCK TREE
# Skew is bounded below the 0.5 ns target, so that routing and the port
# registers' 300 ps window around the mean keep some room. The slew aim is
# for the slow corner and leaves the typical corner under 150 ps.
set cts_cluster_size 8
set cts_max_skew 0.30
set cts_max_slew 0.20

# REPAIR BEHIND THE TREE
# SRAM inputs need most of their hold at the slow corner, so hold is
# repaired with 0.1 ns in hand at all three corners and in both modes.
set setup_margin 0.05
set route_setup_margin 0.15
set hold_margin 0.10
set hold_buffer_percent 8
set antenna_margin 30
