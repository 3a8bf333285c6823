set from 3_grid
source [file join [file dirname [info script]] open.tcl]

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# SPARE CELLS
if {[info exists spare_cells]} {
  source $flow_dir/spare_cells.tcl
}

# GLOBAL PLACEMENT
# The placer makes no repairs of its own: on the reset nets they came out as
# long strings of buffers, where repair after placement builds trees.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

global_connect

write_db $build_dir/4_global_place.odb
