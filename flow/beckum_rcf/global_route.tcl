set from 6_detail_place
source [file join [file dirname [info script]] .. open.tcl]
set report_dir $build_dir/reports
file mkdir $report_dir

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# GLOBAL ROUTE
# The route is kept with its overflow, so that the floorplan can be judged
# by where the overflow sits.
# The router writes its congestion report only where some gcell edge is
# over capacity, so a stale report is removed first and a missing one after
# the route stands for none.
file delete $report_dir/7_global_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/7_global_route_congestion.rpt
if {![file exists $report_dir/7_global_route_congestion.rpt]} {
  close [open $report_dir/7_global_route_congestion.rpt w]
}

write_db $build_dir/7_global_route.odb

# OVERFLOW BY REGION
# Each congested gcell edge of the route's report counts in the whole die
# and in the first region that holds its centre.
set regions {}
if {[file exists $flow_dir/$level/route_regions.tcl]} {
  source $flow_dir/$level/route_regions.tcl
}
set names [concat all [dict keys $regions]]
foreach name $names {
  set overflow($name) 0
  set edges($name) 0
  set worst($name) 0.0
}
set file [open $report_dir/7_global_route_congestion.rpt]
set congestion [read $file]
close $file
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {- capacity usage excess x1 y1 x2 y2} [regexp -all -inline \
    {capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $congestion] {
  set x [expr {($x1 + $x2) / 2.0 * $dbu}]
  set y [expr {($y1 + $y2) / 2.0 * $dbu}]
  set ratio [expr {$capacity > 0 ? double($usage) / $capacity : 0.0}]
  set hit all
  foreach {name box} $regions {
    lassign $box bx1 by1 bx2 by2
    if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
      lappend hit $name
      break
    }
  }
  foreach name $hit {
    incr overflow($name) $excess
    incr edges($name)
    set worst($name) [expr {max($worst($name), $ratio)}]
  }
}
set file [open $report_dir/7_global_route_overflow.rpt w]
puts $file [format "%-22s %10s %12s %12s" region overflow "gcell edges" "worst use"]
foreach name $names {
  puts $file [format "%-22s %10d %12d %11.0f%%" $name $overflow($name) $edges($name) [expr {100 * $worst($name)}]]
}
close $file

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/7_global_route_slack.rpt
report_tns >> $report_dir/7_global_route_slack.rpt
report_checks -path_delay max -group_path_count 1 -format end >> $report_dir/7_global_route_slack.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  > $report_dir/7_global_route_setup.rpt
