source [file join [file dirname [info script]] .. rcf_slice settings.tcl]

# NAMES
# The build folder and the constraints carry the release. The module, the
# pin table and the floorplan scripts are those of 1.0.
set design rcf_slice
set floorplan_folder rcf_slice

# REPAIR BEHIND THE TREE
# Each shift scene takes its own corner's wires, and the constraints are
# read again behind each extracted file, so that hold repair sees the hold
# of one-corner timing as the sign-off does.
set hold_scenes_per_corner 1
