source [file join [file dirname [info script]] .. rcf_slice settings.tcl]

# NAMES
# The build folder and the constraints carry the release. The module, the
# pin table and the floorplan scripts are those of 1.0.
set design rcf_slice
set floorplan_folder rcf_slice
