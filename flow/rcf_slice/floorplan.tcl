set from synth
source [file join [file dirname [info script]] .. open.tcl]
source $flow_dir/pins.tcl

# DIE AND ROWS
lassign $core_space space_bottom space_top space_left space_right
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space_left $space_bottom [expr {$die_width - $space_right}] [expr {$die_height - $space_top}]]
source $flow_dir/tracks.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# BITMAP SRAMS
# Both sit on the south edge of the core, one at each end, with their pins
# facing north. The gap between them holds the response pins and the elastic buffer.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -index 0 $srams]
if {[llength $srams] != 2} {
  error "expected 2 bitmap SRAMs, found [llength $srams]"
}
set sram_width [expr {[[[lindex $srams 0 1] getMaster] getWidth] / double($dbu)}]
set sram_x(0) [expr {[$core xMin] / double($dbu)}]
set sram_x(1) [expr {[$core xMax] / double($dbu) - $sram_width}]
set sram_y [expr {[$core yMin] / double($dbu)}]
foreach index {0 1} {
  set inst [lindex $srams $index 1]
  $inst setOrient $sram_orient
  $inst setLocation [expr {round($sram_x($index) * $dbu)}] [expr {round($sram_y * $dbu)}]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
# Interface pins run down from the north end of the east edge and response
# pins are centred on the gap between the SRAMs, one free pitch between groups.
set gap_left [expr {$sram_x(0) + $sram_width}]
set gap_centre [expr {($gap_left + $sram_x(1)) / 2.0}]
set groups [read_pin_table $flow_dir/rcf_slice/pins.txt]
set slots(north_end) -1
set slots(gap) -1
foreach group $groups {
  lassign $group edge place ports
  if {![info exists slots($place)]} {
    error "pin group place $place is not known"
  }
  incr slots($place) [expr {[llength $ports] + 1}]
}
set next(north_end) $pin_start(east)
set next(gap) [expr {round(($gap_centre - $slots(gap) * $pin_pitch / 2.0) / $pin_pitch) * $pin_pitch}]
foreach group $groups {
  lassign $group edge place ports
  foreach port $ports {
    if {$place eq "north_end"} {
      set location [list $die_width $next(north_end)]
      set next(north_end) [expr {$next(north_end) - $pin_pitch}]
    } else {
      set location [list $next(gap) 0]
      set next(gap) [expr {$next(gap) + $pin_pitch}]
    }
    place_pin -pin_name $port -layer $pin_layer($edge) -location $location -force_to_die_boundary
  }
  set next(north_end) [expr {$next(north_end) - $pin_pitch}]
  set next(gap) [expr {$next(gap) + $pin_pitch}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin table"
  }
}

# TIE CELLS
# One tie cell for each load, so that the SRAMs' constant pins are not
# joined across the slice.
repair_tie_fanout -separation 4.0 [join $tie_low /]
repair_tie_fanout -separation 4.0 [join $tie_high /]

write_db $build_dir/1_floorplan.odb
