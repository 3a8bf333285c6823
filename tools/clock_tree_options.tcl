# TREE BUILDER BOUNDS
set tree_options [list -max_skew $cts_max_skew -max_slew $cts_max_slew]
