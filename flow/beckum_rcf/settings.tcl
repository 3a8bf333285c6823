# VIEWS
set slice_master rcf_slice
set slice_clock_pins {cclk rclk}
set block_lefs [list $sram_lef build/rcf_slice/rcf_slice.lef]
set block_libs(slow) build/rcf_slice/rcf_slice_slow.lib
set block_libs(typ) build/rcf_slice/rcf_slice_typ.lib
set block_libs(fast) build/rcf_slice/rcf_slice_fast.lib

# FLOORPLAN
# The slice pitch of an arm, 1659.84 um with a 29.76 um channel, is a whole
# number of pin pitches and of slice strap pitches. Slice origins are put on
# 0.48 um across and 0.42 um up, so the transposed pins stay on tracks.
set edge_space 6.72
set notch_strip 15.0
set notch_space 3.36                   ;# core inset on the notch faces, for wider strip rows
set strip_end_space 1.44
set arm_channel 29.76
set outer_channel(west) 30.0
set slice_orient(west) R0
set slice_orient(south) MXR90

# The south outer channel has rows for the repeaters of slice 3's bus, and
# at 34 um its router grid kept too few tracks along it for that bus.
set outer_channel(south) 40.0

# The elbow grows into the notch corner, since every micron that the outer
# channels gain is spread along an arm of 3.3 mm, where logic is out of
# reach. The gap also takes most of slice 2's pins east of the log SRAMs.
# With the slices 767.34 um tall, 180 um brings the top to the target.
set corner_gap 180.0

set log_west_channel 50.0              ;# slice 1's lower bus pins pass north of the log
set log_south_channel 40.0             ;# slice 2's westmost pins pass under the log
set log_band 80.0
set utilization_target 0.54
set utilization_tolerance 0.04
set sram_halo 5.0

# PINS
set pin_pitch 3.36
set pin_length 0.72
set pin_layer(north) Metal4
set pin_layer(east) Metal3
set pin_layer(notch_north) Metal2
set pin_layer(notch_east) Metal3

# POWER GRID
# TopMetal2 straps repeat the slice strap pitch and are laid on the
# straps of the transposed slices, 10 um wide and 33.68 um apart. The top's
# own TopMetal1 straps are narrow and dense, so that every channel with
# rows holds straps of both nets. At 2 um they took no vias from the log
# SRAMs' Metal5 stripes, so they are 4 um wide.
set rail_width 0.44
set strap_width 10.0
set strap_pitch 87.36
set local_strap_width 4.0
set local_strap_pitch 21.84
set strip_strap_width 1.0
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0
set sram_stripe_offset 6.0

# SCAN
set scan_chains 8
set block_scan_clock cclk
set sync_first_stage {*.stage\[0\]*}

# PLACEMENT
# A lower density spreads the top's logic out of the elbow and down the
# south outer channel, where its wires crowd the bus of slice 3.
set place_density 0.70

# ROUTING
# The top is mostly wires between few cells, so every layer keeps more of
# its tracks than in the slice. The far slices' buses leave their 29.76 um
# channels on about 100 tracks, which a cut of 0.3 did not leave them.
set min_layer Metal2
set max_layer TopMetal1
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer_adjustment($layer) 0.2
}

# CLOCK TREE
# With the top's trees held to 0.4 ns, cclk spread over 0.797 ns across the
# block with the slices' own trees, against a limit of 0.8 ns, so they are
# held to 0.3 ns.
set cts_cluster_size 8
set cts_max_skew 0.30
set cts_max_slew 0.20
set cts_gate_copies 0
set balance_buffer sg13g2_buf_2
set balance_step 0.10                  ;# delay of one such buffer at the slow corner, ns
set balance_max_buffers 60

# REPAIR BEHIND THE TREE
# The log SRAMs' data inputs lost 0.15 ns of hold from the global to the
# detailed route, and the expect input registers and the host link up to
# 0.26 ns in shift mode. A margin of 0.15 ns on every end reached the cap
# on hold cells, so the clock pins of those alone take 0.15 ns more hold
# uncertainty while the tree's repair runs.
set setup_margin 0.05
set route_setup_margin 0.15
set hold_margin 0.10
set late_hold_uncertainty 0.20         ;# the constraints' 0.05 ns and 0.15 ns more
set hold_buffer_percent 10
set route_slew_margin 40                ;# per cent, for the detours round the log SRAMs
set route_cap_margin 20
set antenna_margin 30
