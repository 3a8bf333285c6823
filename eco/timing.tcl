set from 5_route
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
file delete {*}[glob -nocomplain $build_dir/6_timing_*.txt]
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# PARASITICS OF THE ROUTE
# The router leads some new nets round the crowded elbow, at up to three
# times their length, which the global route did not foresee. The routed
# layout is therefore extracted with the kit's rules and the sign-off's
# cut resistances, and each corner reads a copy with its capacitance
# scaled, as the final extraction does.
proc read_route_parasitics {name} {
  global build_dir extraction_rules capacitance_scale corners
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$name.spef
  set file [open $build_dir/$name.spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [format %g $capacitance_scale($corner)] PF" corner_text] != 1} {
      error "no capacitance unit line of 1 PF in $build_dir/$name.spef"
    }
    set file [open $build_dir/${name}_$corner.spef w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}

read_route_parasitics 6_timing_route
report_stage 6_timing_first

# NEW CELLS AND TOUCHED NETS
set new {}
foreach name [eco_cells added] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set new $inst 1
  }
}
set touched {}
foreach name [eco_nets {1_eco 2_place 3_scan 4_repair 5_route}] {
  dict set touched $name 1
}

# The router makes way for the new nets by leading some 1.0 nets round,
# and one such net came out over its slew limit. Nets over a limit on the
# routed parasitics may therefore take buffers too, while their cells stay
# as they are.
set channel [open $report_dir/6_timing_first_electrical.rpt]
set text [read $channel]
close $channel
foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
  if {$inst eq "NULL"} {
    error "no instance for the pin $pin of the electrical report"
  }
  set net [[$inst findITerm [file tail $pin]] getNet]
  if {![dict exists $touched [$net getName]]} {
    puts "net over a limit, free for repair: [$net getName]"
    dict set touched [$net getName] 1
  }
}

# REPAIR ON THE ROUTED PARASITICS
# As in the repair stage, only the ECO's own nets and cells may change, and
# start cells stay locked while the new cells are legalized.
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

set channel [open $build_dir/6_timing_cells.txt w]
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
set places {}
dict for {inst -} $new {
  if {![catch {$inst getLocation} place]} {
    dict set places $inst $place
  }
}
detailed_placement
global_route -end_incremental

# ROUTE OF THE CHANGES
# Nets whose pins changed, and those of new cells that the legalization
# moved, are routed again.
set changed {}
foreach name [touched_since $before] {
  dict set changed $name 1
}
dict for {inst place} $places {
  if {![catch {$inst getLocation} now] && $now ne $place} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "nets to route again: [dict size $changed]"
route_again [dict keys $changed]
route_until_clean $report_dir/6_timing_drc.rpt 8
set violations [check_antennas -report_file $report_dir/6_timing_antenna.rpt]
if {$violations} {
  error "$violations antenna violations after the route"
}
release_start $start

set route_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $existing $inst] && ![dict exists $new $inst]} {
    lappend route_cells $inst
  }
}
set channel [open $build_dir/6_timing_cells.txt a]
foreach inst $route_cells {
  dict set new $inst 1
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
close $channel
put_fill_back $fills [dict keys $new] $build_dir/6_timing_fill.txt

# FILL
# The gaps that the new cells left are filled under names of their own.
filler_placement -prefix eco_fill_ $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
write_touched_nets $before $build_dir/6_timing_nets.txt
set channel [open $build_dir/6_timing_moved_nets.txt w]
puts $channel [join [dict keys $changed] \n]
close $channel
write_db $build_dir/6_timing.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build_dir/final_pg.v

# FIGURES
# Cells and nets against the 1.0 top, fill cells apart. A net counts as
# rerouted when a stage changed its pins or made it, or moved a cell on it.
set added {}
foreach name [eco_cells added] {
  if {[$block findInst $name] ne "NULL"} {
    lappend added $name
  }
}
set removed [eco_cells removed]
set fills_removed [eco_cells removed *_fill.txt]
set fills_added 0
foreach inst [$block getInsts] {
  if {[string match eco_fill_* [$inst getName]]} {
    incr fills_added
  }
}
set rerouted [eco_nets {1_eco 2_place 3_scan 4_repair 5_route 6_timing}]
set file [open $report_dir/eco_figures.rpt w]
puts $file "cells_added [llength $added]"
puts $file "cells_removed [llength $removed]"
puts $file "cells_moved 0"
puts $file "nets_rerouted [llength $rerouted]"
puts $file "fill_added $fills_added"
puts $file "fill_removed [llength $fills_removed]"
puts $file ""
foreach name $removed {
  puts $file "removed $name"
}
foreach name $fills_removed {
  puts $file "fill_removed $name"
}
close $file
