# Regions in which the global route's overflow is counted: the entries of
# both arms into the elbow, the channels of both arms and the elbow itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set west [lsort -integer -index 1 [lsearch -all -inline -index 0 $slice_boxes $slice_orient(west)]]
set south [lsort -integer -index 2 [lsearch -all -inline -index 0 $slice_boxes $slice_orient(south)]]
lassign [lindex $west 0] - far_west_x1 west_y1 far_west_x2 west_y2
lassign [lindex $west 1] - near_west_x1 - notch_x -
lassign [lindex $south 0] - south_x1 far_south_y1 south_x2 far_south_y2
lassign [lindex $south 1] - - near_south_y1 - notch_y
set entry [expr {round(60 * $dbu)}]

set regions [list \
  west_elbow_entry [list [expr {$notch_x - $entry}] $west_y1 [expr {$notch_x + $entry}] [$die yMax]] \
  south_elbow_entry [list $south_x1 [expr {$notch_y - $entry}] [$die xMax] [expr {$notch_y + $entry}]] \
  west_inner_channel [list $far_west_x2 $west_y1 $near_west_x1 $west_y2] \
  west_outer_channel [list 0 $west_y2 [expr {$notch_x - $entry}] [$die yMax]] \
  south_inner_channel [list $south_x1 $far_south_y2 $south_x2 $near_south_y1] \
  south_outer_channel [list $south_x2 0 [$die xMax] [expr {$notch_y - $entry}]] \
  elbow [list [expr {$notch_x + $entry}] [expr {$notch_y + $entry}] [$die xMax] [$die yMax]]]
