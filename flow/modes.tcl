# Off for the levels of 1.0 and 1.1, whose repairs ran without it.
if {![info exists hold_scenes_per_corner]} {
  set hold_scenes_per_corner 0
}
if {[info exists falling_clock_arrival] && $falling_clock_arrival} {
  source $flow_dir/falling_arrival.tcl
}

# BOTH MODES
# The functional constraints become mode func, and the shift constraints a
# second mode with a scene at each corner, so that repairs and reports see
# both modes at once. Naming the first mode drops what open.tcl read, which
# is then read again behind the tree.
proc read_modes {} {
  global level corners kit_dir cell_lib_dir corner_suffix sram_corner_suffix sram_master block_libs
  set_mode func
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]

  # The scenes come before the constraints, because the port budgets look
  # for the mean arrival in the scenes of their own mode.
  set_mode shift
  foreach corner $corners {
    set libraries [list $cell_lib_dir/sg13g2_stdcell_$corner_suffix($corner).lib \
      $kit_dir/sg13g2_sram/lib/${sram_master}_$sram_corner_suffix($corner).lib {*}$block_libs($corner)]
    define_scene shift_$corner -mode shift -liberty $libraries
  }
  if {$::hold_scenes_per_corner} {
    source $::flow_dir/hold_scenes.tcl
    shift_scene_parasitics
  }
  read_sdc constraints/${level}_shift.sdc
  set_propagated_clock [all_clocks]

  shift_skew_budget
  bound_slice_scan_enable
  set_mode func
}

# SKEW BUDGET AT THE CLOCK PINS
# tclk reaches a block's clock pins through different trees of its parent.
# A pin with a budget takes it early and late as source latency, so that
# repairs leave that much hold between its tree and the others. Paths
# within one tree get it back as common path pessimism. The sign-off
# refuses a latency on a port, so the budget lives here and not in the
# constraints.
proc shift_skew_budget {} {
  foreach {port budget} $::shift_pin_skew {
    set_clock_latency -source -early -clock tclk [expr {-$budget}] [get_ports $port]
    set_clock_latency -source -late -clock tclk $budget [get_ports $port]
  }
}

# SCAN ENABLE INTO THE SLICES
# In shift the slices' falling-edge registers capture scan_en half a tclk
# period after its launch. Slice views written with scan_en held at 0 have
# no arc on that pin, so the top's own timing had no path there where flat
# timing missed it, and the top's repairs left the scan_en tree into the
# slices slow. A top may bound it in its repairs (slice_scan_enable_delay,
# the latest arrival at the slice pins from the tclk edge, the port's input
# delay included). Final timing and the sign-off read the constraints as
# written, and flat timing checks the whole path.
proc bound_slice_scan_enable {} {
  if {![info exists ::slice_scan_enable_delay]} {
    return
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name == rcf_slice" *] -filter "name == scan_en"]
  if {![llength $pins]} {
    error "no slice scan_en pin to bound"
  }
  set_max_delay $::slice_scan_enable_delay -from [get_ports scan_en] -to $pins
  puts [format "shift: scan_en into %d slice pins bounded at %.2f ns" [llength $pins] $::slice_scan_enable_delay]
}

# AREAS
# Hold repair names its cells hold*, and every other cell counts as a
# standard cell unless it is a block, a filler or a diode.
proc hold_cell_area {} {
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc standard_cell_area {} {
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *fill* [$master getName]] || [string match *antenna* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# STAGE REPORTS
# Worst slack of each path group and total negative slack, at each mode and
# corner, then the worst paths of the functional mode. A latch that borrows
# time shows a slack of 0 in its group.
proc report_stage {stage} {
  global report_dir
  set file [open $report_dir/${stage}_slack.rpt w]
  puts $file [format "%-12s %-6s %-14s %10s" scene check group "slack ns"]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -group_path_count 1 \
        -format slack_only]
      foreach {- group slack} [regexp -all -inline -line {^(\S.*\S)\s+(-?\d+\.\d+)$} $text] {
        puts $file [format "%-12s %-6s %-14s %10s" $name $check $group $slack]
      }
      with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -format end]
      set total 0.0
      set count 0
      foreach {- slack} [regexp -all -inline {\s(-[\d.]+)\s*\(VIOLATED\)} $text] {
        set total [expr {$total + $slack}]
        incr count
      }
      puts $file [format "%-12s %-6s %-14s %10.2f (%d endpoints)" $name $check "total negative" $total $count]
    }
  }
  close $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -fields {slew cap fanout} > $report_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
}

# CLOCK ARRIVALS
# Earliest and latest arrival at the register clock pins of each clock, at
# each corner and mode, so that skew and insertion delay read off one table.
proc report_clock_arrivals {path} {
  set file [open $path w]
  foreach mode {func shift} {
    set_mode $mode
    foreach scene [get_scenes -modes $mode] {
      puts $file "MODE $mode SCENE [get_name $scene]"
      with_output_to_variable text [list report_clock_latency -scenes $scene -digits 3]
      puts $file $text
      with_output_to_variable text [list report_clock_skew -scenes $scene -digits 3]
      puts $file $text
    }
  }
  set_mode func
  close $file
}
