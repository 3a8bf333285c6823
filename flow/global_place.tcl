set from 3_grid
source [file join [file dirname [info script]] open.tcl]

# ROUTING LAYERS
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

global_connect

write_db $build_dir/4_global_place.odb
