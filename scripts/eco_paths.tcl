set flow_dir [file normalize flow]
set level $::env(LEVEL)
set corner slow
set build_dir [file normalize build/$level]
source $flow_dir/settings.tcl
source $flow_dir/$level/settings.tcl

# VIEWS
foreach library [list $cell_lib_dir/sg13g2_stdcell_$corner_suffix($corner).lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_$sram_corner_suffix($corner).lib {*}$block_libs($corner)] {
  read_liberty $library
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $block_lefs {
  read_lef $lef
}
read_def $build_dir/final.def
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# USED SPARES
# For each spare that the change took: the delay of the gate and its wire
# to the next pin on the worst path through it, and that path's setup
# slack, in func at the slow corner.
set channel [open $::env(USED)]
set spares [split [string trim [read $channel]] \n]
close $channel
if {[llength $spares] == 0} {
  error "no used spares in $::env(USED)"
}
set report [open $::env(OUT) w]
puts $report [format "%-24s %-8s %10s %10s" spare output "delay ns" "slack ns"]
foreach name $spares {
  set inst [get_cells -quiet $name]
  if {[llength $inst] == 0} {
    error "used spare $name is not in $level"
  }
  set output ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [llength [get_nets -quiet -of_objects $pin]]} {
      set output $pin
    }
  }
  if {$output eq ""} {
    error "used spare $name drives nothing"
  }
  set path [find_timing_paths -through $output -path_delay max]
  set delay ""
  set slack "-"
  if {[llength $path]} {
    set slack [format %.3f [get_property $path slack]]
    set points [get_property $path points]
    for {set index 0} {$index < [llength $points]} {incr index} {
      if {$index > 0 && $index + 1 < [llength $points]
          && [get_full_name [get_property [lindex $points $index] pin]] eq [get_full_name $output]} {
        set before [get_property [lindex $points [expr {$index - 1}]] arrival]
        set after [get_property [lindex $points [expr {$index + 1}]] arrival]
        set delay [format %.3f [expr {$after - $before}]]
        break
      }
    }
  }
  if {$delay eq ""} {
    set delay "-"
  }
  puts $report [format "%-24s %-8s %10s %10s" $name [lindex [split [get_full_name $output] /] end] $delay $slack]
}
close $report
