set flow_dir [file normalize [file dirname [info script]]]
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set build_dir [file normalize build/$level]
source $flow_dir/settings.tcl
source $flow_dir/$level/settings.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set report_dir $build_dir/reports
file mkdir $report_dir

# TIMING VIEWS
set libraries [list $cell_lib_dir/sg13g2_stdcell_$corner_suffix($corner).lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_$sram_corner_suffix($corner).lib {*}$block_libs($corner)]
foreach library $libraries {
  read_liberty $library
}

# PHYSICAL VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $block_lefs {
  read_lef $lef
}
read_def $build_dir/final.def

# PARASITICS
set spef $build_dir/final_$corner.spef
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# SUMMARY
# The report is written under a temporary name and renamed at the end, so
# that a session that stops leaves no report behind.
set report $report_dir/final_timing_${mode}_$corner.rpt
set file [open $report.part w]
puts $file "level $level, mode $mode, corner $corner"
foreach input [list {*}$libraries $build_dir/final.def $spef constraints/${level}_$mode.sdc] {
  puts $file "read $input"
}
puts $file ""
puts $file [format "%-6s %-20s %10s" check group "slack ns"]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 1 -format slack_only -digits 4]
  set groups 0
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^Group\s+Slack$|^-+$} $line]} {
      continue
    }
    if {[regexp {^\[WARNING } $line]} {
      puts $line
      continue
    }
    if {![regexp {^(\S.*\S)\s+(-?\d+\.\d+)$} $line - group slack]} {
      error "unparsed line in the $check summary: $line"
    }
    puts $file [format "%-6s %-20s %10s" $check $group $slack]
    incr groups
  }
  if {$groups == 0} {
    error "no path group in the $check summary"
  }
  with_output_to_variable text [list report_tns -$side -digits 4]
  if {![regexp {tns\s+\S+\s+(-?\d+\.\d+)} $text - total]} {
    error "unparsed total negative slack: $text"
  }
  puts $file [format "%-6s %-20s %10s" $check "total negative" $total]
}
close $file

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 4 >> $report.part
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 4 >> $report.part
file rename -force $report.part $report
