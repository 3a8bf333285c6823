set from 8_global_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/modes.tcl
read_modes
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_layer-$max_layer

# FILL
# Plain fill cells go in ahead of the route, since decap cells break the
# kit's Metal1 spacing rule next to routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $report_dir/9_detail_route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
check_antennas -report_file $report_dir/9_detail_route_antenna.rpt
global_connect

# OUTPUTS
# Extraction and final timing run on the DEF in sessions of their own, as
# the sign-off runs them.
write_db $build_dir/9_detail_route.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build_dir/final_pg.v
