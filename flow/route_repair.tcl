set from 9_detail_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir .. eco common.tcl]
source $flow_dir/modes.tcl
if {[file exists $flow_dir/$floorplan_folder/strips.tcl]} {
  source $flow_dir/$floorplan_folder/strips.tcl
}
read_modes
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set before [net_pins]
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# PARASITICS OF THE ROUTE
# The routed layout is extracted as the final timing stage does it, and
# each corner reads a copy with its capacitance scaled. With the shift
# scenes on their own corners' files, every scene then times hold as the
# sign-off does, one mode and corner at a time.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/10_route_repair.spef
set file [open $build_dir/10_route_repair.spef]
set text [read $file]
close $file
foreach corner $corners {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [format %g $capacitance_scale($corner)] PF" corner_text] != 1} {
    error "no capacitance unit line of 1 PF in $build_dir/10_route_repair.spef"
  }
  set file [open $build_dir/10_route_repair_$corner.spef w]
  puts -nonewline $file $corner_text
  close $file
  read_spef -corner $corner $build_dir/10_route_repair_$corner.spef
}
report_stage 10_route_repair_first

# A level that sets route_repair_setup_margin repairs slew and setup on the
# route as well, and lets cells move. Otherwise only hold is repaired,
# with every placed cell locked.
if {[info exists route_repair_setup_margin]} {
  # REPAIR
  # Slew, setup and hold are repaired on the routed wires. The detailed route
  # leads some nets round the crowded elbow, where a weak gate then drives a
  # long wire, which the global route's estimates did not show. Fill leaves
  # while new and resized cells are legalized, and every cell that moves or
  # changes size has its nets routed again.
  set fills [take_fill]
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells $inst [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set held_nets {}
  if {[info procs response_nets] ne ""} {
    set held_nets [response_nets]
    set_dont_touch $held_nets
  }
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin $route_repair_setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
  if {[llength $held_nets]} {
    unset_dont_touch $held_nets
  }
  detailed_placement
  global_route -end_incremental

  set new {}
  set moved {}
  set channel [open $build_dir/10_route_repair_cells.txt w]
  foreach inst [$block getInsts] {
    if {![dict exists $before_cells $inst]} {
      lappend new $inst
      puts $channel "added [$inst getName] [[$inst getMaster] getName]"
    } elseif {[dict get $before_cells $inst] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend moved $inst
      puts $channel "changed [$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $channel
  puts "route repair: [llength $new] cells added, [llength $moved] moved or resized"

  # ROUTE OF THE CHANGES
  set changed {}
  foreach name [touched_since $before] {
    dict set changed $name 1
  }
  foreach inst [concat $new $moved] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
  puts "nets to route again: [dict size $changed]"
  if {[dict size $changed]} {
    route_again [dict keys $changed]
    route_until_clean $report_dir/10_route_repair_drc.rpt 8
  }
  set violations [check_antennas -report_file $report_dir/10_route_repair_antenna.rpt]
  if {$violations} {
    error "$violations antenna violations after the route"
  }
  put_fill_back $fills [concat $new $moved] $build_dir/10_route_repair_fill.txt
} else {
  # HOLD REPAIR
  # Hold cells go in where the routed wires left an end under the margin.
  # Every placed cell is locked, so that only the new cells move, and fill
  # leaves while they are legalized.
  set fills [take_fill]
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing $inst 1
  }
  set start [lock_start {}]
  set held_nets {}
  if {[info procs response_nets] ne ""} {
    set held_nets [response_nets]
    set_dont_touch $held_nets
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
  if {[llength $held_nets]} {
    unset_dont_touch $held_nets
  }
  set new {}
  set channel [open $build_dir/10_route_repair_cells.txt w]
  foreach inst [$block getInsts] {
    if {![dict exists $existing $inst]} {
      dict set new $inst [$inst getLocation]
      puts $channel "added [$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $channel
  puts "route repair: [dict size $new] cells added"
  detailed_placement
  global_route -end_incremental

  # ROUTE OF THE CHANGES
  # Nets whose pins changed, and those of new cells that the legalization
  # moved, are routed again.
  set changed {}
  foreach name [touched_since $before] {
    dict set changed $name 1
  }
  dict for {inst place} $new {
    if {[$inst getLocation] ne $place} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set changed [[$iterm getNet] getName] 1
        }
      }
    }
  }
  puts "nets to route again: [dict size $changed]"
  if {[dict size $changed]} {
    route_again [dict keys $changed]
    route_until_clean $report_dir/10_route_repair_drc.rpt 8
  }
  set violations [check_antennas -report_file $report_dir/10_route_repair_antenna.rpt]
  if {$violations} {
    error "$violations antenna violations after the route"
  }
  release_start $start
  put_fill_back $fills [dict keys $new] $build_dir/10_route_repair_fill.txt
}

# FILL
filler_placement -prefix repair_fill_ $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
write_db $build_dir/10_route_repair.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build_dir/final_pg.v
