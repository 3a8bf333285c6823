set flow_dir [file normalize [file dirname [info script]]]
set level $::env(LEVEL)
set build_dir [file normalize build/$level]
source $flow_dir/settings.tcl
source $flow_dir/$level/settings.tcl
if {![info exists design]} {
  set design $level
}
if {![info exists floorplan_folder]} {
  set floorplan_folder $level
}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
file mkdir $build_dir
set netlist $build_dir/synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc constraints/${level}_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# PHYSICAL VIEWS
if {$from eq "synth"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $block_lefs {
    read_lef $lef
  }
} else {
  read_db $build_dir/$from.odb
}

# TIMING VIEWS
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_$corner_suffix($corner).lib
  read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram_master}_$sram_corner_suffix($corner).lib
  foreach lib $block_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

if {$from eq "synth"} {
  read_verilog $netlist
  link_design $design
}

# CONSTRAINTS
# Every query that the constraints make is recorded when it matches
# nothing, so that a stage can refuse a stale constraint file.
set unmatched_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename sdc_$query $query
}
foreach line $unmatched_queries {
  puts "constraint matches nothing: $line"
}

# WIRE PARASITICS
# The platform's figures serve every corner with the wire capacitance
# scaled by corner. Its cut resistances are a tenth of the technology
# file's, which the extraction uses, so the cuts take the file's.
proc corner_rc {command corner scale args} {
  set kept {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-capacitance"} {
      incr index
      lappend kept $word [expr {[lindex $args $index] * $scale}]
    } else {
      lappend kept $word
    }
  }
  if {[lsearch -exact $kept -via] >= 0} {
    set cut [[ord::get_db_tech] findLayer [lindex $kept [expr {[lsearch -exact $kept -via] + 1}]]]
    set kept [lreplace $kept [expr {[lsearch -exact $kept -resistance] + 1}] [expr {[lsearch -exact $kept -resistance] + 1}] \
      [expr {[$cut getResistance] / 1000.0}]]
  }
  $command {*}$kept -corner $corner
}
rename set_layer_rc platform_layer_rc
rename set_wire_rc platform_wire_rc
foreach corner $corners {
  proc set_layer_rc {args} "corner_rc platform_layer_rc $corner $capacitance_scale($corner) {*}\$args"
  proc set_wire_rc {args} "corner_rc platform_wire_rc $corner $capacitance_scale($corner) {*}\$args"
  source $rc_script
}
rename set_layer_rc {}
rename set_wire_rc {}
rename platform_layer_rc set_layer_rc
rename platform_wire_rc set_wire_rc
set_dont_use $dont_use
