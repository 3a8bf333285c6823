set from 1_eco
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]
set before [net_pins]

set new {}
foreach name [eco_cells added] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set new $inst 1
  }
}

place_new_cells $new $build_dir/2_place_fill.txt
check_placement -verbose
global_connect

write_touched_nets $before $build_dir/2_place_nets.txt
write_db $build_dir/2_place.odb
