# SHIFT SCENES PER CORNER
# A scene that define_scene adds has no wire parasitics of its own. The
# estimates then give every shift scene the first corner's wires, and
# read_spef -corner reaches only the functional scene of that name, which
# leaves the shift scenes with pin loads alone. Each shift scene takes its
# own corner's layer values here, and the extracted file of its corner.
proc shift_scene_parasitics {} {
  global corners capacitance_scale rc_script
  rename set_layer_rc platform_layer_rc
  rename set_wire_rc platform_wire_rc
  foreach corner $corners {
    proc set_layer_rc {args} "corner_rc platform_layer_rc shift_$corner $capacitance_scale($corner) {*}\$args"
    proc set_wire_rc {args} "corner_rc platform_wire_rc shift_$corner $capacitance_scale($corner) {*}\$args"
    source $rc_script
  }
  rename set_layer_rc {}
  rename set_wire_rc {}
  rename platform_layer_rc set_layer_rc
  rename platform_wire_rc set_wire_rc

  if {[info commands corner_read_spef] eq ""} {
    rename read_spef corner_read_spef
    interp alias {} read_spef {} read_corner_spef
  }
}

# EXTRACTED PARASITICS
# The port budgets pick their reference register when the constraints are
# read, and picked before the extracted wires it can sit well off the mean
# arrival. Both modes' constraints are therefore read again behind each file.
proc read_corner_spef {args} {
  corner_read_spef {*}$args
  set index [lsearch -exact $args -corner]
  if {$index >= 0 && [lsearch -exact $::corners [lindex $args $index+1]] >= 0} {
    corner_read_spef {*}[lreplace $args $index+1 $index+1 shift_[lindex $args $index+1]]
  }
  read_mode_constraints
}

proc read_mode_constraints {} {
  global level
  foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/${level}_$mode.sdc
    set_propagated_clock [all_clocks]
  }
  shift_skew_budget
  set_mode func
}
