set from 3_scan
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/modes.tcl
source $flow_dir/beckum_rcf/strips.tcl
read_modes
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set before [net_pins]

set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# NEW CELLS AND TOUCHED NETS
set new {}
foreach name [eco_cells added] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set new $inst 1
  }
}
set touched {}
foreach stage {1_eco 2_place 3_scan} {
  set channel [open $build_dir/${stage}_nets.txt]
  foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] ne "NULL"} {
      dict set touched $name 1
    }
  }
  close $channel
}
puts "nets touched before repair: [dict size $touched]"

# GLOBAL ROUTE OF THE TOUCHED NETS
# The edits of the earlier stages were made outside a routing session, so
# each touched net is joined again inside one, which marks it for the
# incremental route. The other nets keep their 1.0 guides.
global_route -start_incremental
dict for {name -} $touched {
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 4_repair_first

# REPAIR
# Start cells and untouched nets are held, so only the ECO's own nets get
# buffers, and the response nets stay as 1.0 has them. The repair
# legalizes its own cells and would move neighbours for them, so fill
# leaves and the start cells are locked until the new cells are legal.
set fills [take_fill]
set start [lock_start $new]
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new $inst]} {
    lappend start_cells $inst
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend held_nets $net
    $net setDoNotTouch 1
  }
}
set_dont_touch [response_nets]
set existing {}
foreach inst [$block getInsts] {
  dict set existing $inst 1
}

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

set channel [open $build_dir/4_repair_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $existing $inst]} {
    dict set new $inst 1
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
foreach object [concat $start_cells $held_nets] {
  $object setDoNotTouch 0
}
detailed_placement
release_start $start
put_fill_back $fills [dict keys $new] $build_dir/4_repair_fill.txt
global_route -end_incremental
check_placement -verbose
global_connect

write_touched_nets $before $build_dir/4_repair_nets.txt
write_db $build_dir/4_repair.odb

# REPORTS
estimate_parasitics -global_routing
report_stage 4_repair
report_clock_arrivals $report_dir/4_repair_clocks.rpt
