set from 5_scan_stitch
source [file join [file dirname [info script]] open.tcl]
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# PORT BUFFERS AND ELECTRICAL REPAIR
# A port wired straight to a block pin gets no buffer: the block buffers
# its own pin, and no row lies between the two.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set block_pins 0
  set cell_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      incr block_pins
    } else {
      incr cell_pins
    }
  }
  if {$block_pins > 0 && $cell_pins == 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# ANTENNA DIODES AT PORTS
# A hardened level puts a diode on every input inside its own edge, so that
# the long wire that the top brings to the pin is protected whatever the
# top's rows allow. Its abstract then states the diode's area on the pin.
set diode [[ord::get_db] findMaster [lindex $antenna_diode 0]]
set port_diode_count 0
if {$port_diodes} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set inst [odb::dbInst_create $block $diode [string map {[ _ ] _} "antenna_port_[$bterm getName]"]]
    [$inst findITerm [lindex $antenna_diode 1]] connect $net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr port_diode_count
  }
}
puts "antenna diodes at ports: $port_diode_count"
global_connect

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $build_dir/6_detail_place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max > $report_dir/6_detail_place_slack.rpt
report_tns >> $report_dir/6_detail_place_slack.rpt
report_worst_slack -min >> $report_dir/6_detail_place_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  > $report_dir/6_detail_place_setup.rpt
report_design_area > $report_dir/6_detail_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_detail_place_electrical.rpt
