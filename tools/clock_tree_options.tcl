# TREE BUILDER BOUNDS
set tree_options [list -max_skew $cts_max_skew -max_slew $cts_max_slew]

# A level that delays a tree behind its clock mux keeps the builder from
# copying the mux, since a copy would take part of the tree round the delay.
if {[info exists cts_gate_copies] && !$cts_gate_copies} {
  lappend tree_options -no_gate_clones
}
