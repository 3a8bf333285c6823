set from $::env(ABSTRACT_FROM)
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. open.tcl]

# PARASITICS
# The routed slice is timed on its extracted wires, each corner on its own
# copy. Placement estimates read the long wires of a metal-only change up
# to 2 ns slower than the extraction.
set_propagated_clock [all_clocks]
if {[llength $corners] != 1} {
  error "one corner a session, not $corners"
}
read_spef $build_dir/final_$corners.spef

# The top routes only in its channels, so every layer that the slice uses
# is closed over its whole outline, pins aside.
write_abstract_lef -bloat_occupied_layers $build_dir/rcf_slice.lef
write_timing_model -corner $corners -library_name rcf_slice_$corners $build_dir/rcf_slice_$corners.lib
