set from 7_clock_tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. open.tcl]
source $flow_dir/modes.tcl
source $flow_dir/route_estimates.tcl
read_modes
set report_dir $build_dir/reports
file mkdir $report_dir

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/8_global_route_congestion.rpt
route_estimates
report_stage 8_global_route_first

source $flow_dir/beckum_rcf/strips.tcl

# REPAIR ON ROUTED ESTIMATES
# The router's extraction differed from the sign-off's by up to 0.15 ns on
# a long path, so setup is repaired with that much in hand, and hold keeps
# its margin.
# The detailed route leads some nets round the log SRAMs, and one such net
# came out 9% over its slew limit behind 20% of margin here, so slew keeps
# 40% of its limit in hand.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp

# A level may give the setup slack that is left to smaller cells before
# hold is repaired (route_recover_power, per cent of the paths with slack).
if {[info exists route_recover_power]} {
  repair_timing -recover_power $route_recover_power -setup_margin $route_setup_margin
}
set held_nets [response_nets]
set_dont_touch $held_nets
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_touch $held_nets
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in on the global route, with a margin below the ratio limits
# because the detailed route makes some wires longer.
global_route -start_incremental

# A level may put a diode of its own beside slice pins (slice_pin_diodes,
# pairs of instance and pin) whose nets reach only a small gate inside the
# slice: its tree buffers the clock pin at once, and the slice's own diode
# stands behind that buffer. The diode takes the site nearest the pin and
# stays there, since the legalizer would move it far off.
if {[info exists slice_pin_diodes]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster [lindex $antenna_diode 0]]
  set width [$diode getWidth]
  foreach {name pin} $slice_pin_diodes {
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_distance Inf
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {min(max($pin_x, [$row_box xMin]), [$row_box xMax] - $width)}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
      set distance [expr {abs($x - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $x [$row_box yMin]]
      }
    }
    if {$best_distance > 20.0 * $dbu} {
      error "no row within 20 um of $name/$pin for its diode"
    }
    lassign $best row x y
    set cell [odb::dbInst_create $block $diode "antenna_${name}_$pin"]
    [$cell findITerm [lindex $antenna_diode 1]] connect [$iterm getNet]
    $cell setOrient [$row getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    puts [format "diode beside %s/%s at %.2f %.2f" $name $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  detailed_placement
}
repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas -report_file $report_dir/8_global_route_antenna.rpt
global_connect

write_db $build_dir/8_global_route.odb

# REPORTS
route_estimates
report_stage 8_global_route
report_clock_arrivals $report_dir/8_global_route_clocks.rpt
