# MEAN ARRIVAL OF A FALLING-EDGE CLOCK
# The router's copy of the sign-off's mean_clock_arrival counts rising-edge
# registers only. The slice's rclk registers are all on the falling edge,
# so there it returned 0.0 where the sign-off's timer gives the mean of the
# falling edge's arrivals, about 0.8 ns at the slow corner, and every
# repair timed the rclk_rst_n budget that much early. A level with
# falling_clock_arrival set wraps that proc each time a constraint file has
# sourced it: where it finds no rising-edge register behind the tree, the
# wrapper gives the mean falling-edge arrival instead, at the latest of the
# functional corners, which the setup and recovery checks of the slow
# corner read.

proc falling_mean_arrival {clock} {
  set clock [lindex [get_clocks $clock] 0]
  set head "([get_name $clock] v) r "
  set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set latest ""
  foreach corner $::corners {
    set times {}
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no falling-edge arrival of [get_name $clock] at [get_full_name $pin] in scene $corner"
      }
      lappend times [expr {($early + $late) / 2 - $fall}]
    }
    if {![llength $times]} {
      return 0.0
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$latest eq "" || $mean > $latest} {
      set latest $mean
    }
  }
  return $latest
}

proc wrap_mean_clock_arrival {args} {
  if {[info procs ::mean_clock_arrival] eq "" || [string match "*falling_mean_arrival*" [info body ::mean_clock_arrival]]} {
    return
  }
  if {[info procs ::signoff_mean_clock_arrival] ne ""} {
    rename ::signoff_mean_clock_arrival {}
  }
  rename ::mean_clock_arrival ::signoff_mean_clock_arrival
  proc ::mean_clock_arrival {clock {corner ""}} {
    set value [::signoff_mean_clock_arrival $clock $corner]
    if {$value != 0.0 || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
      return $value
    }
    set value [falling_mean_arrival $clock]
    puts [format "mean arrival of %s on its falling edge: %.3f ns" $clock $value]
    return $value
  }
}

trace add execution source leave wrap_mean_clock_arrival
