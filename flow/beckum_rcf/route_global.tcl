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
