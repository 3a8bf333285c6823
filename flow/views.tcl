set from 9_detail_route
set ::clock_tree_built 1
set corner $::env(CORNERS)
source [file join [file dirname [info script]] open.tcl]
if {[llength $unmatched_queries]} {
  error "[llength $unmatched_queries] constraints match nothing in the routed $level"
}

set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

# A second corner in the same session would lend its clock-to-output delays
# to this one, so each corner has a session of its own.
write_timing_model -corner $corner -library_name ${level}_$corner $::env(LIBERTY)

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
