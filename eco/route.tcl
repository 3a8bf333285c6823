set from 4_repair
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/modes.tcl
read_modes
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set before [net_pins]
file delete {*}[glob -nocomplain $build_dir/5_route_*.txt]
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# The router's own antenna cure places diodes and would move neighbours
# for them, so fill leaves and every cell is locked while it routes.
set fills [take_fill]
set start [lock_start {}]
set start_insts [dict create]
foreach item $start {
  dict set start_insts [lindex $item 0] 1
}

set touched [eco_nets {1_eco 2_place 3_scan 4_repair}]
puts "nets to route: [llength $touched]"
route_again $touched
route_until_clean $report_dir/5_route_drc.rpt 8
set violations [check_antennas -report_file $report_dir/5_route_antenna.rpt]
if {$violations} {
  error "$violations antenna violations after the route"
}
release_start $start

# NEW CELLS OF THE ROUTE
set new {}
set channel [open $build_dir/5_route_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts $inst]} {
    lappend new $inst
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
put_fill_back $fills $new $build_dir/5_route_fill.txt

global_connect
write_touched_nets $before $build_dir/5_route_nets.txt
write_db $build_dir/5_route.odb
