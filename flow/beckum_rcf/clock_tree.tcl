set from 6_detail_place
source [file join [file dirname [info script]] .. open.tcl]
source $flow_dir/modes.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
estimate_parasitics -placement

# CLOCK TREES
# The slices' clock pins are sinks with their own insertion delay, so the
# builder delays the near slices' branches and the elbow's registers to the
# far slices' registers. The kit's fanout limit of 8 binds the clock cells
# as well. Bounds that only the router takes come from its hook in tools/.
set tree_options {}
if {[file exists tools/clock_tree_options.tcl]} {
  source tools/clock_tree_options.tcl
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr none {*}$tree_options
report_cts -out_file $report_dir/7_clock_tree_cts.rpt
estimate_parasitics -placement

source $flow_dir/beckum_rcf/strips.tcl

# TEST CLOCK TRUNK
# In func tclk is an unclocked input, so electrical repair buffers its net
# to the clock muxes with whatever meets the slew limit. A level may give
# the buffers between the port and the muxes one strong master
# (tclk_trunk_buffer), since in shift that net is the root of every tree.
# On the 2.0 top they were single-strength buffers, and tclk reached the
# rclk muxes 1.5 to 2.5 ns after 1.0's, which put the slices' rclk pins
# more than 2.0 ns behind their cclk pins in shift.
if {[info exists tclk_trunk_buffer]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tclk_trunk_buffer]
  set nets [list [[$block findBTerm tclk] getNet]]
  set swapped 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
          continue
        }
        if {[[$inst getMaster] getName] ne $tclk_trunk_buffer} {
          $inst swapMaster $master
          incr swapped
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  puts "tclk trunk buffers made $tclk_trunk_buffer: $swapped"
  estimate_parasitics -placement
}

# SINKS AT THE ROOT
# A level may hang the top's own sinks of a clock straight on its mux
# (root_sink_muxes), ahead of the tree that goes on to the slices, and
# drop the buffers that led only to them. The builder balanced the rclk
# reset synchronizers with a lockup latch and not with the slices'
# registers, up to 1.9 ns late, and their rclk_rst_n reaches the slices
# within half a period.
source $flow_dir/tree_edits.tcl

if {[info exists root_sink_muxes]} {
  set block [ord::get_db_block]
  foreach mux $root_sink_muxes {
    set root [$block findNet [get_full_name [get_nets -of_objects [get_pins $mux/X]]]]
    set moved {}
    foreach pin [tree_sinks [get_nets -of_objects [get_pins $mux/X]]] {
      set name [get_full_name $pin]
      if {[string match u_slice* $name]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      $iterm disconnect
      $iterm connect $root
      lappend moved $name
      puts "root sink of $mux: $name"
    }

    # One cell at the mux delays them (two where root_sink_extra_cells
    # names a second for the mux), a strong buffer behind it drives them,
    # and sinks far from the mux take a strong buffer of their own beside
    # them.
    lassign [[$block findInst $mux] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $root_sink_buffer -net [get_nets -of_objects [get_pins $mux/X]] \
      -load_pins [get_pins $moved] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name root_sink -net_name root_sink
    if {[info exists root_sink_extra_cells] && [dict exists $root_sink_extra_cells $mux]} {
      insert_buffer -buffer_cell [dict get $root_sink_extra_cells $mux] -net [get_nets -of_objects [lindex [get_pins $moved] 0]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name root_sink_extra -net_name root_sink_extra
    }
    insert_buffer -buffer_cell $balance_buffer_strong -net [get_nets -of_objects [lindex [get_pins $moved] 0]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name root_sink_drive -net_name root_sink_drive
    set far {}
    foreach name $moved {
      lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $root_sink_reach * $dbu} {
        lappend far $name
        lappend far_x $sink_x
        lappend far_y $sink_y
      }
    }
    if {[llength $far]} {
      set centre_x [expr {[tcl::mathop::+ {*}$far_x] / double([llength $far]) / $dbu}]
      set centre_y [expr {[tcl::mathop::+ {*}$far_y] / double([llength $far]) / $dbu}]
      insert_buffer -buffer_cell $balance_buffer_strong -load_pins [get_pins $far] -location [list $centre_x $centre_y] \
        -buffer_name root_sink_far -net_name root_sink_far
      puts "far sinks of $mux: $far"
    }
    unset -nocomplain far_x far_y
  }
  puts "tree cells left without loads and removed: [unloaded_tree_cells]"
  estimate_parasitics -placement
}

# TREES BALANCED BY DELAY
# The expect input registers launch on c2clk into the splitter on cclk, and
# in shift mode tclk reaches every register through the trees of all
# clocks. Buffers behind the c2clk mux bring its registers to the mean
# arrival of the splitter's registers, and buffers behind the hclk mux
# bring the host side to the mean of cclk, both at the slow corner, so that
# these paths need no hold cells. They stand behind the muxes so that tclk
# takes them too, and the settings keep the builder from copying the muxes,
# which would go round them.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc delay_tree {mux own_pins target_pins} {
  global balance_buffer balance_step balance_max_buffers
  set root_pin [get_pins $mux/X]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[ord::get_db_block] findInst $mux] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set gap [expr {[mean_arrival $target_pins] - [mean_arrival $own_pins]}]
  set added 0
  while {$gap > $balance_step / 2.0 && $added < $balance_max_buffers} {
    insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects $root_pin] -location $location \
      -buffer_name tree_delay -net_name tree_delay
    incr added
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $target_pins] - [mean_arrival $own_pins]}]
  }
  puts [format "%s delayed by %d buffers, %.3f ns left against its target" $mux $added $gap]
  if {$gap > $balance_step} {
    error "$mux stays [format %.3f $gap] ns ahead of its target"
  }
}

set split_pins [get_pins -of_objects [get_cells u_expect_split.*] -filter "is_register_clock==1"]
delay_tree u_c2clk_mux.u_cell [all_registers -clock c2clk -clock_pins] $split_pins
delay_tree u_hclk_mux.u_cell [all_registers -clock hclk -clock_pins] [all_registers -clock cclk -clock_pins]

# SLICE CLOCK PINS
# The builder balances a slice's cclk pin by the latest clock path of its
# model, so a slice with a few late registers has its bulk clocked ahead of
# the top's own. A level may delay each slice's pin until the slice's mean
# register arrival (slice_cclk_latency behind the pin) meets the mean of the
# top's own cclk registers, so that cclk stays within its skew across the
# block.
if {[info exists slice_cclk_latency]} {
  set own_pins {}
  foreach pin [all_registers -clock cclk -clock_pins] {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend own_pins $pin
    }
  }
  set target [expr {[mean_arrival $own_pins] - $slice_cclk_latency}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach slice [get_cells -filter "ref_name == $slice_master" *] {
    set pin [get_pins [get_full_name $slice]/cclk]
    set box [[[ord::get_db_block] findInst [get_full_name $slice]] findITerm cclk]
    set box [$box getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set added 0
    while {[mean_arrival [list $pin]] < $target - $balance_step / 2.0 && $added < $balance_max_buffers} {
      insert_buffer -buffer_cell $balance_buffer -load_pins $pin -location $location -buffer_name slice_delay -net_name slice_delay
      incr added
      estimate_parasitics -placement
    }
    puts [format "%s/cclk delayed by %d buffers to %.3f ns, target %.3f ns" [get_full_name $slice] $added [mean_arrival [list $pin]] $target]
  }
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

# HOLD AHEAD OF THE ROUTE
# The clock pins of the log SRAMs, the expect input registers and the host
# link take a larger hold uncertainty in both modes, for this stage's repair
# only. Their data inputs lost hold from the global to the detailed route:
# the SRAMs' through long wires in the band, the input registers' behind
# their ports, and the host link's from cclk registers in shift mode.
set late_hold_pins [get_pins {u_fail_log.u_low.u_macro/A_CLK u_fail_log.u_low.u_macro/B_CLK \
  u_fail_log.u_high.u_macro/A_CLK u_fail_log.u_high.u_macro/B_CLK}]
foreach unit {u_expect_in u_host_link} {
  lappend late_hold_pins {*}[get_pins -of_objects [get_cells $unit.*] -filter "is_register_clock==1"]
}
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold $late_hold_uncertainty $late_hold_pins
}
set_mode func

# ELECTRICAL REPAIR
repair_design

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set hold_start [hold_cell_area]
set held_nets [response_nets]
set_dont_touch $held_nets
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_touch $held_nets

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
