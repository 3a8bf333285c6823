set from 2_scan
source [file join [file dirname [info script]] .. open.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# The TopMetal2 straps take their offset from the ground straps of the near
# south slice. The top's TopMetal1 straps put one pair in the middle of the
# channel between the west slices.
set south_slices {}
set west_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {[$inst getOrient] eq $slice_orient(south)} {
    lappend south_slices [list [[$inst getBBox] yMin] $inst]
  } else {
    lappend west_slices [list [[$inst getBBox] xMin] $inst]
  }
}
set near_south [lindex [lsort -integer -index 0 $south_slices] end 1]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
  }
}
set ground_centre [expr {[[[$near_south findITerm VSS] getBBox] yMin] / double($dbu) + $strap_width / 2.0}]
set top_offset [expr {fmod($ground_centre - $core_y, $strap_pitch)}]

set west_slices [lsort -integer -index 0 $west_slices]
set channel_centre [expr {([[[lindex $west_slices 0 1] getBBox] xMax] + [[[lindex $west_slices 1 1] getBBox] xMin]) / 2.0 / $dbu}]
set local_offset [expr {fmod($channel_centre - $local_strap_pitch / 4.0 - $core_x, $local_strap_pitch)}]

# CORE GRID
# The top's supply pins are its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $local_strap_width -pitch $local_strap_pitch \
  -offset $local_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $top_offset \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# The rows of the south response strip are shorter than the TopMetal1
# pitch, so a Metal2 strap of each net runs up the strip and joins their
# rails to those of the elbow rows that it crosses.
set strip_west [expr {$notch_x + $notch_space}]
set strip_east [expr {[[[lindex $south_slices 0 1] getBBox] xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer Metal2 -width $strip_strap_width -pitch $strap_pitch -number_of_straps 1 \
  -offset [expr {$strip_west + $strip_strap_width - $core_x}] \
  -spacing [expr {$strip_east - $strip_west - 4 * $strip_strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal2}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICE GRID
# The slices' TopMetal1 straps are their supply pins, joined from above.
define_pdn_grid -name slices -macro -cells $slice_master -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# FAIL LOG SRAM GRID
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch \
  -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

source $flow_dir/beckum_rcf/strips.tcl
block_strips

write_db $build_dir/3_grid.odb
