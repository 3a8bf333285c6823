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

# TOUCHED NETS
# Every net that an earlier stage made or changed is routed again, and no
# other. Joining each again inside a routing session gives it a fresh
# global route, and the session takes its detailed wires off.
proc touched_nets {stages} {
  set names {}
  foreach stage $stages {
    set channel [open $::build_dir/${stage}_nets.txt]
    foreach name [split [string trim [read $channel]] \n] {
      if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        dict set names $name 1
      }
    }
    close $channel
  }
  return [dict keys $names]
}

proc route_again {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

# The router's own antenna cure places diodes and would move neighbours
# for them, so fill leaves and every cell is locked while it routes.
set fills [take_fill]
set start [lock_start {}]
set start_insts [dict create]
foreach item $start {
  dict set start_insts [lindex $item 0] 1
}

set touched [touched_nets {1_eco 2_place 3_scan 4_repair}]
puts "nets to route: [llength $touched]"
route_again $touched

# DETAILED ROUTE
# A call that stops with violations left is followed by another, which
# goes on from its wires.
proc route_violations {path} {
  set channel [open $path]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

set route_calls 8
for {set call 1} {$call <= $route_calls} {incr call} {
  detailed_route -output_drc $report_dir/5_route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  set markers [route_violations $report_dir/5_route_drc.rpt]
  puts "detailed route call $call: $markers violations"
  if {$markers == 0} {
    break
  }
}
if {$markers} {
  error "$markers router violations left after $route_calls calls"
}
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

# FILL
# The gaps that the new cells left are filled under names of their own.
filler_placement -prefix eco_fill_ $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
write_db $build_dir/5_route.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build_dir/final_pg.v
write_touched_nets $before $build_dir/5_route_nets.txt

# FIGURES
# Cells and nets against the 1.0 top. Fill cells are counted apart, and a
# net counts as rerouted when a stage changed its pins or made it.
set added {}
foreach name [eco_cells added] {
  if {[$block findInst $name] ne "NULL"} {
    lappend added $name
  }
}
set removed [concat [eco_cells removed] [eco_cells removed *_fill*.txt]]
set fills_added 0
foreach inst [$block getInsts] {
  if {[string match eco_fill_* [$inst getName]]} {
    incr fills_added
  }
}
set rerouted [touched_nets [lmap file [glob $build_dir/*_nets.txt] {string range [file tail $file] 0 end-9}]]
set file [open $report_dir/eco_figures.rpt w]
puts $file "cells_added [llength $added]"
puts $file "cells_removed [llength $removed]"
puts $file "cells_moved 0"
puts $file "nets_rerouted [llength $rerouted]"
puts $file "fill_added $fills_added"
puts $file ""
foreach name $removed {
  puts $file "removed $name"
}
close $file
