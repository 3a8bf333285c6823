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

# STRIPS
# Port buffers are made legal first, and fill then closes the strips to
# the repair below. The slices protect their own inputs with diodes, which
# their abstract states, so their pins get none here.
puts "strip blockages removed: [open_strips]"
detailed_placement
puts "fill cells in the strips: [strip_fill]"

# ELECTRICAL REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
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
