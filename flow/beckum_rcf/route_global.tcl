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

# SLICE CLOCK PINS ON THE ROUTE
# The tree stage balances the slices' cclk pins on placement estimates. A
# level may balance them again here (slice_cclk_route_balance), by taking
# out or adding delay buffers at each pin until the pin meets the mean of
# the top's own cclk registers less slice_cclk_latency. On one 1K top the
# 1.65 mm wire to slice 0's leaf buffer put that slice 0.4 ns behind the
# others on the extracted route, and cclk spread over 0.95 ns across the
# block.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc own_cclk_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock cclk -clock_pins] {
    set arrival [pin_arrival $pin]
    if {![string match u_slice* [get_full_name $pin]] && [string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no top cclk register has an arrival"
  }
  return [expr {$total / $count}]
}

if {[info exists slice_cclk_route_balance] && $slice_cclk_route_balance} {
  set_mode func
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [expr {[own_cclk_mean] - $slice_cclk_latency}]
  foreach slice [get_cells -filter "ref_name == $slice_master" *] {
    set name [get_full_name $slice]
    set pin [get_pins $name/cclk]
    set before [pin_arrival $pin]
    set removed 0
    set added 0
    for {set step 0} {$step < $balance_max_buffers} {incr step} {
      set arrival [pin_arrival $pin]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      if {$arrival > $target + $balance_step / 2.0 && [string match slice_delay* [get_full_name $driver]]} {
        global_route -start_incremental
        remove_buffers [list $driver]
        global_route -end_incremental
        incr removed
      } elseif {$arrival < $target - $balance_step / 2.0 && $removed == 0} {
        set box [[[ord::get_db_block] findInst $name] findITerm cclk]
        set box [$box getBBox]
        global_route -start_incremental
        insert_buffer -buffer_cell $balance_buffer -load_pins $pin \
          -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
          -buffer_name slice_delay -net_name slice_delay
        detailed_placement
        global_route -end_incremental
        incr added
      } else {
        break
      }
      route_estimates
    }
    puts [format "%s/cclk on the route: %.3f ns, %d delay buffers out, %d in, now %.3f ns, target %.3f ns" \
      $name $before $removed $added [pin_arrival $pin] $target]
  }
}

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
