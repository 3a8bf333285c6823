# Timing view of one corner and the abstract of a routed level.
set from 9_detail_route
set ::clock_tree_built 1
set corner $::env(CORNERS)
source [file join [file dirname [info script]] open.tcl]

set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef

# A second corner in the same session would lend its clock-to-output delays
# to this one, so each corner has a session of its own.
write_timing_model -corner $corner -library_name ${level}_$corner $::env(VIEW_DIR)/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}
