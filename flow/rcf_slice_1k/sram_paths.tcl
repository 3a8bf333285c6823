set level $::env(LEVEL)
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

# VIEWS
# A routed level is read from its DEF with its extracted wires, as final
# timing reads it. An earlier stage is read from its database, with wires
# estimated from the placement or from the global route.
set ::clock_tree_built 1
if {$stage eq "final"} {
  set flow_dir [file normalize [file join [file dirname [info script]] ..]]
  set build_dir [file normalize build/$level]
  source $flow_dir/settings.tcl
  source $flow_dir/$level/settings.tcl
  if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
  }
  foreach library [list $cell_lib_dir/sg13g2_stdcell_$corner_suffix($corner).lib \
                     $kit_dir/sg13g2_sram/lib/${sram_master}_$sram_corner_suffix($corner).lib {*}$block_libs($corner)] {
    read_liberty $library
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $build_dir/final.def
  read_spef $build_dir/final_$corner.spef
  read_sdc constraints/${level}_$mode.sdc
} else {
  set from $stage
  set ::env(CORNERS) $corner
  set ::env(SDC) constraints/${level}_$mode.sdc
  source [file join [file dirname [info script]] .. open.tcl]
}
set_propagated_clock [all_clocks]
if {$stage in {8_global_route 9_detail_route 10_route_repair}} {
  estimate_parasitics -global_routing
} elseif {$stage ne "final"} {
  estimate_parasitics -placement
}
set report_dir $build_dir/reports
file mkdir $report_dir

set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != 2} {
  error "expected 2 SRAMs of $sram_master, found [llength $srams]"
}

set report $report_dir/sram_paths_${stage}_${mode}_$corner.rpt
set file [open $report.part w]
puts $file "level $level, stage $stage, mode $mode, corner $corner"

# READ DATA
# Each connected DOUT pin's latest path, from the SRAM's clock to the
# register.
puts $file ""
puts $file [format "%-44s %-40s %10s" "read data pin" endpoint "setup ns"]
set dout_worst Inf
set dout_count 0
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "no setup path through [get_full_name $pin]"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $file [format "%-44s %-40s %10.4f" [get_full_name $pin] $endpoint $slack]
    set dout_worst [expr {min($dout_worst, $slack)}]
    incr dout_count
  }
}

# MACRO INPUTS
# Each timed input pin's earliest path into the SRAM, and the worst of
# each pin name.
set hold {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} bus
    dict lappend hold $bus [list $slack [get_full_name $pin]]
  }
}
if {[dict size $hold] == 0} {
  error "no hold path into an SRAM input"
}
puts $file ""
puts $file [format "%-12s %6s %-44s %10s" "input" pins "worst pin" "hold ns"]
set hold_worst Inf
foreach bus [lsort [dict keys $hold]] {
  set entries [lsort -real -index 0 [dict get $hold $bus]]
  lassign [lindex $entries 0] slack pin
  puts $file [format "%-12s %6d %-44s %10.4f" $bus [llength $entries] $pin $slack]
  set hold_worst [expr {min($hold_worst, $slack)}]
}

puts $file ""
puts $file [format "read data pins %d, worst setup %.4f ns" $dout_count $dout_worst]
puts $file [format "SRAM inputs, worst hold %.4f ns" $hold_worst]
close $file
file rename -force $report.part $report
puts [format "%s %s %s: read data setup %.4f ns over %d pins, SRAM input hold %.4f ns" \
  $stage $mode $corner $dout_worst $dout_count $hold_worst]
