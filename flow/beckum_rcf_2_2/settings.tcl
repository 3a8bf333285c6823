source [file join [file dirname [info script]] .. beckum_rcf_2_1 settings.tcl]

# NAMES
# Release 2.2 is the routed 2.1 top changed in its metal and via layers.
set design beckum_rcf
set floorplan_folder beckum_rcf

# VIEWS
# The slices are the 2.2 slice, whose views leave scan_en free.
set block_lefs [list $sram_lef build/rcf_slice_2_2/rcf_slice.lef]
set block_libs(slow) build/rcf_slice_2_2/rcf_slice_slow.lib
set block_libs(typ) build/rcf_slice_2_2/rcf_slice_typ.lib
set block_libs(fast) build/rcf_slice_2_2/rcf_slice_fast.lib
