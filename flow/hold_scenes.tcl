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
    tighten_output_hold $mode
  }
  shift_skew_budget
  bound_slice_scan_enable
  set_mode func
}

# OUTPUT HOLD AGAINST THE WHOLE BLOCK
# A top may repair the hold of the outputs in output_hold_ports ({mode clock
# patterns ...}) against a minimum output delay of minus output_hold_margin
# in place of the constraints' 0.0, from the same reference register. Flat
# timing picks that register among the slices' registers as well, later and
# with less clock path in common than the top alone sees. Final timing reads
# the constraints unchanged.
proc tighten_output_hold {mode} {
  if {![info exists ::output_hold_margin]} {
    return
  }
  foreach {port_mode clock patterns} $::output_hold_ports {
    if {$port_mode ne $mode} {
      continue
    }
    set ports [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $ports]} {
      error "no output port matches $patterns in mode $mode"
    }
    set_output_delay {*}[at_mean_arrival $clock] -min -add_delay [expr {-$::output_hold_margin}] $ports
    puts [format "%s: hold of %d outputs on %s repaired against -%.3f ns" $mode [llength $ports] $clock $::output_hold_margin]
  }
}
