set from 5_scan_stitch
source [file join [file dirname [info script]] .. open.tcl]
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# PORT BUFFERS
# The logic is made legal while the strips are still blocked, and the
# buffers of the response ports then land in the rows of the strips,
# between the port and the slice pin on the same net.
set block [ord::get_db_block]
source $flow_dir/beckum_rcf/strips.tcl
detailed_placement
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# ANTENNA DIODES AT BLOCK PINS
# The abstract of a hardened block states no antenna areas, so a diode goes
# beside each of its inputs and beside each gate that it drives.
set db [ord::get_db]
set diode [$db findMaster [lindex $antenna_diode 0]]
set diodes 0
proc add_diode {net box {name ""}} {
  set block [ord::get_db_block]
  if {$name eq ""} {
    set name "antenna_diode_$::diodes"
  }
  set inst [odb::dbInst_create $block $::diode $name]
  [$inst findITerm [lindex $::antenna_diode 1]] connect $net
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  incr ::diodes
}

proc block_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::diode_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

foreach iterm [block_pins] {
  if {[$iterm isInputSignal]} {
    add_diode [$iterm getNet] [$iterm getBBox] [pin_diode_name $iterm]
  }
}
global_connect

# STRIPS
# Port buffers and pin diodes are made legal first, and fill then closes
# the strips to the repair below.
puts "strip blockages removed: [open_strips]"
detailed_placement
puts "fill cells in the strips: [strip_fill]"

# ELECTRICAL REPAIR AND LEGALIZATION
# The diodes beside the gates that block outputs drive go in behind the
# repair, which would otherwise leave them on the far side of its buffers.
estimate_parasitics -placement
repair_design
foreach iterm [block_pins] {
  if {![$iterm isInputSignal]} {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
        add_diode [$iterm getNet] [[$load getInst] getBBox]
      }
    }
  }
}
puts "antenna diodes at block pins: $diodes"
global_connect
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
