set from $::env(ABSTRACT_FROM)
set ::clock_tree_built [expr {$from ni {6_detail_place}}]
source [file join [file dirname [info script]] .. open.tcl]

# PARASITICS
# A routed slice is timed on its extracted wires, a placed one on estimates.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build_dir/final.spef] && $from eq "9_detail_route"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# The top routes only in its channels, so every layer that the slice uses
# is closed over its whole outline, pins aside.
write_abstract_lef -bloat_occupied_layers $build_dir/rcf_slice.lef

# One corner is loaded a session, since a second one leaks its clock to
# output delays into the first one's view.
foreach corner $corners {
  write_timing_model -corner $corner -library_name rcf_slice_$corner $build_dir/rcf_slice_$corner.lib
}
