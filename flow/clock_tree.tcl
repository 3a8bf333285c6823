set from 6_detail_place
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/modes.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
estimate_parasitics -placement

# CLOCK TREE
# One tree serves both modes, since the top puts tclk on the same clock
# pins. The kit's fanout limit of 8 binds the clock cells as well, so no
# cluster of sinks is larger. Bounds on skew and slew that only the router
# takes come from its hook in tools/, and without a skew bound it spends
# skew on data paths, which moves port registers off the mean arrival.
set tree_options {}
if {[file exists tools/clock_tree_options.tcl]} {
  source tools/clock_tree_options.tcl
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr none {*}$tree_options
report_cts -out_file $report_dir/7_clock_tree_cts.rpt

# PORT DIODES BACK ON THE PORTS
# The tree builder hangs every load of a clock port behind its root buffer,
# the port's own diode too, and the pin then reaches only the root buffer's
# gate. A top's wire into the pin needs the diode on the pin's own net, so a
# level with port_diodes_on_ports set moves each diode back after the tree.
if {[info exists port_diodes_on_ports] && $port_diodes_on_ports} {
  set block [ord::get_db_block]
  set moved_diodes 0
  foreach bterm [$block getBTerms] {
    set inst [$block findInst [string map {[ _ ] _} "antenna_port_[$bterm getName]"]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [lindex $antenna_diode 1]]
    if {[$iterm getNet] ne [$bterm getNet]} {
      $iterm disconnect
      $iterm connect [$bterm getNet]
      incr moved_diodes
    }
  }
  puts "port diodes moved back onto their ports: $moved_diodes"
}

# USEFUL SKEW
# A level may clock some registers later than the tree does, by one buffer
# between each leaf net and those of its sinks (late_clock_pins). With
# late_clock_fanout set, a buffer drives at most that many of them, since
# the weak delay cell gave a clock slew over the limit on five or more.
if {[info exists late_clock_pins]} {
  set late_nets {}
  foreach pin [get_pins $late_clock_pins] {
    dict lappend late_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set late_buffers 0
  dict for {net pins} $late_nets {
    set groups [list $pins]
    if {[info exists late_clock_fanout]} {
      set groups {}
      for {set first 0} {$first < [llength $pins]} {incr first $late_clock_fanout} {
        lappend groups [lrange $pins $first [expr {$first + $late_clock_fanout - 1}]]
      }
    }
    foreach group $groups {
      insert_buffer -buffer_cell $late_clock_buffer -load_pins $group -buffer_name late_clock -net_name late_clock
      incr late_buffers
    }
  }
  puts "late clock: $late_buffers buffers for [llength [get_pins $late_clock_pins]] clock pins"
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# A level with its shift scenes on their own corners' wires reads the
# constraints again on these estimates. Read before them, the port budgets
# of the 2.0 top took their mean tclk arrival from a tree without wires,
# 0.8 ns late, and hold repair put 2 ns of delay cells on every pf_fail.
if {$hold_scenes_per_corner} {
  read_mode_constraints
}

# SCAN ENABLE AND ELECTRICAL REPAIR
# The enable is held at 0 in the functional mode and switches only in
# shift, where its buffer tree is judged.
repair_design

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set hold_start [hold_cell_area]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/7_clock_tree.odb

# REPORTS
estimate_parasitics -placement
report_stage 7_clock_tree
report_clock_arrivals $report_dir/7_clock_tree_clocks.rpt
set hold_area [expr {[hold_cell_area] - $hold_start}]
set cell_area [standard_cell_area]
set file [open $report_dir/7_clock_tree_hold_cells.rpt w]
puts $file [format "hold cells %.0f um2 of %.0f um2 standard cells (%.2f%%)" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $file
