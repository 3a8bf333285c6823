source [file join [file dirname [info script]] .. rcf_slice_2_1 settings.tcl]

# NAMES
# Release 2.2 is the routed 2.1 slice changed in its metal and via layers.
set design rcf_slice
set floorplan_folder rcf_slice
