source $flow_dir/beckum_rcf/settings.tcl

# Release 1.1 is timed under the 1.0 top's constraints, which the scripts
# find as constraints/${level}_MODE.sdc. The level is named back to the
# top here, after the build folder has been taken from the 1.1 name, so
# that no copy of the constraints is needed.
set level beckum_rcf
