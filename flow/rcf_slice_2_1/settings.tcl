source [file join [file dirname [info script]] .. rcf_slice_2_0 settings.tcl]

# NAMES
# Release 2.1 keeps the module, pin table and floorplan of 2.0, which are
# those of 1.0. The build folder and the constraints carry the release.
set design rcf_slice
set floorplan_folder rcf_slice

# FLOORPLAN

# PLACEMENT

# CLOCK TREE

# REPAIR BEHIND THE TREE

# REPAIR ON THE ROUTE
