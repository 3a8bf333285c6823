set from synth
source [file join [file dirname [info script]] .. open.tcl]
source $flow_dir/pins.tcl
set db [ord::get_db]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# OUTLINE
# The die is an L: the south-west quadrant is left to the pin electronics
# timing block. The west arm holds slices 0 and 1 side by side, the south
# arm holds slices 2 and 3 transposed, and the top logic sits at the elbow.
set slice [$db findMaster $slice_master]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set slice_pitch [expr {$slice_width + $arm_channel}]

# The notch reaches past the east end of the west arm by the corner gap,
# which the elbow takes over. The far south slice stands on the first row
# boundary, which is also on the 0.42 um grid, since the core's south edge
# snaps to the rows.
set west_end [expr {$edge_space + 2 * $slice_width + $arm_channel}]
set notch_x [expr {$west_end + $corner_gap}]
set south_x [snap_up [expr {$notch_x + $notch_strip}] $track_pitch_x]
set south_y [snap_up $edge_space $row_height]
set notch_y [expr {$south_y + 2 * $slice_width + $arm_channel}]
set west_y [snap_up [expr {$notch_y + $notch_strip}] $track_pitch_y]
set die_top [expr {$west_y + $slice_height + $outer_channel(west)}]
set die_right [expr {$south_x + $slice_height + $outer_channel(south)}]

set slice_x(0) $edge_space
set slice_y(0) $west_y
set slice_x(1) [expr {$edge_space + $slice_pitch}]
set slice_y(1) $west_y
set slice_x(2) $south_x
set slice_y(2) [expr {$south_y + $slice_pitch}]
set slice_x(3) $south_x
set slice_y(3) $south_y
foreach index {0 1} {
  set slice_arm($index) west
}
foreach index {2 3} {
  set slice_arm($index) south
}

set die [list $notch_x 0 $die_right 0 $die_right $die_top 0 $die_top 0 $notch_y $notch_x $notch_y]
set space $edge_space
set core [list [expr {$notch_x + $notch_space}] $space [expr {$die_right - $space}] $space \
  [expr {$die_right - $space}] [expr {$die_top - $space}] $space [expr {$die_top - $space}] \
  $space [expr {$notch_y + $notch_space}] [expr {$notch_x + $notch_space}] [expr {$notch_y + $notch_space}]]
initialize_floorplan -site $site -die_area $die -core_area $core
source $flow_dir/tracks.tcl
set block [ord::get_db_block]

# NOTCH OBSTRUCTIONS
# The polygon outline closes the notch with an obstruction on every layer,
# up to the notch faces. The ports on those faces abut the obstruction of
# their layer, which the router counts as a short for each port, and a gap
# under the layer's spacing as a spacing fault. The obstructions of the two
# pin layers are therefore pulled back from both faces by that spacing.
set notch_box [list 0 0 [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
set notch_pin_layers [lsort -unique [list $pin_layer(notch_north) $pin_layer(notch_east)]]
set pulled_back 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $notch_box || [$layer getName] ni $notch_pin_layers} {
    continue
  }
  set back [$layer getSpacing]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer 0 0 [expr {[lindex $notch_box 2] - $back}] [expr {[lindex $notch_box 3] - $back}]
  incr pulled_back
}
if {$pulled_back != [llength $notch_pin_layers]} {
  error "found $pulled_back notch obstructions on the pin layers $notch_pin_layers"
}
puts "notch obstructions pulled back from the faces: $notch_pin_layers"

# SLICES
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
foreach index {0 1 2 3} {
  set inst [lindex $slices $index 1]
  $inst setOrient $slice_orient($slice_arm($index))
  $inst setLocation [expr {round($slice_x($index) * $dbu)}] [expr {round($slice_y($index) * $dbu)}]
  $inst setPlacementStatus FIRM
}

# FAIL LOG SRAMS
# Both stand unrotated in the south-west of the elbow, the lower one
# mirrored, so their pins face each other across the band of log registers.
set srams [instances_of $sram_master]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set log_x [snap_up [expr {$west_end + $log_west_channel}] $track_pitch_x]
set log_y [snap_up [expr {$notch_y + $log_south_channel}] $track_pitch_y]
set lower [lindex $srams 1 1]
set upper [lindex $srams 0 1]
$lower setOrient MX
$lower setLocation [expr {round($log_x * $dbu)}] [expr {round($log_y * $dbu)}]
$upper setOrient R0
$upper setLocation [expr {round($log_x * $dbu)}] [expr {round(($log_y + $sram_height + $log_band) * $dbu)}]
foreach inst [list $lower $upper] {
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows stay in the elbow, in the channel between the west slices and east
# of the south slices, where straps of both nets cross them, and in the
# response strip of the south arm for the port buffers there. The other
# strip and the channels that run east to west carry only wires.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

proc clear_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach value {x1 y1 x2 y2} {
    set $value [expr {round([set $value] * $dbu)}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $origin_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$origin_x + (($x2 - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}

clear_rows 0 $notch_y $west_end $west_y
clear_rows $notch_x 0 $south_x $notch_y

# Strip rows reach into the halo, near the slice edge, because the strip
# is narrower than a row and the halo together. They stop short of the
# edge, where the rails would touch the slice's own Metal1. Each one fills the gaps that
# the rows already there leave on its line.
proc fill_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set height [$site getHeight]
  set x1 [expr {int(ceil($x1 * $dbu / double($step))) * $step}]
  set x2 [expr {int(floor($x2 * $dbu / double($step))) * $step}]
  set created 0
  for {set line [expr {int(ceil($y1 * $dbu / double($height)))}]} {($line + 1) * $height <= round($y2 * $dbu)} {incr line} {
    set y [expr {$line * $height}]
    set taken {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMax] > $x1 && [$box xMin] < $x2} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set start $x1
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $x2 $x2]]] {
      lassign $span span_start span_end
      set sites [expr {($span_start - $start) / $step}]
      if {$sites > 0} {
        set orient [expr {$line % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block STRIP_${line}_$start $site $start $y $orient HORIZONTAL $sites $step
        incr created
      }
      set start [expr {max($start, $span_end)}]
    }
  }
  return $created
}

# Only the strip beside the south arm has rows. Under the west arm the
# buses to slice 0 run along the whole strip, which rows would close, and
# the straps there reach no rail of a strip row.
set strip_rows 0
incr strip_rows [fill_rows [expr {$notch_x + $notch_space}] $space [expr {$south_x - $strip_end_space}] \
  [expr {$notch_y + $notch_space}]]
puts "rows in the response strips: $strip_rows"
clear_rows 0 [expr {$west_y + $slice_height}] $west_end $die_top
clear_rows $south_x [expr {$slice_y(3) + $slice_width}] [expr {$south_x + $slice_height + $sram_halo}] $slice_y(2)

# PINS
# Responses cross the strip straight from the port to the slice pin on the
# same net. Each arm clock enters at the middle of its arm. Pins are placed
# by hand on every edge, since the placer's edge snapping does not know the
# notch faces.
set groups [read_pin_table $flow_dir/beckum_rcf/pins.txt]
set elbow_slots(north) -1
set elbow_slots(east) -1
foreach group $groups {
  lassign $group edge place ports
  if {$place eq "elbow"} {
    incr elbow_slots($edge) [expr {[llength $ports] + 1}]
  }
}
set elbow_centre(north) [expr {($west_end + $die_right) / 2.0}]
set elbow_centre(east) [expr {($notch_y + $die_top) / 2.0}]
foreach edge {north east} {
  set next($edge) [expr {round(($elbow_centre($edge) - $elbow_slots($edge) * $pin_pitch / 2.0) / $pin_pitch) * $pin_pitch}]
}

proc slice_pin_location {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::slice_master} {
      set box [$iterm getBBox]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  error "port $port reaches no slice pin"
}

foreach group $groups {
  lassign $group edge place ports
  foreach port $ports {
    switch -- $edge,$place {
      north,elbow {
        set location [list $next(north) $die_top]
        set next(north) [expr {$next(north) + $pin_pitch}]
      }
      east,elbow {
        set location [list $die_right $next(east)]
        set next(east) [expr {$next(east) - $pin_pitch}]
      }
      notch_north,slice {
        set location [list [lindex [slice_pin_location $port] 0] $notch_y]
      }
      notch_east,slice {
        set location [list $notch_x [lindex [slice_pin_location $port] 1]]
      }
      notch_north,arm {
        set location [list [snap_up [expr {$edge_space + $slice_width + $arm_channel / 2.0}] $pin_pitch] $notch_y]
      }
      notch_east,arm {
        set location [list $notch_x [snap_up [expr {$south_y + $slice_width + $arm_channel / 2.0}] $pin_pitch]]
      }
      default {
        error "pin group $edge $place is not known"
      }
    }
    lassign $location x y
    set width [expr {[[[ord::get_db_tech] findLayer $pin_layer($edge)] getWidth] / double($dbu)}]
    switch -- $edge {
      north {
        set size [list $width $pin_length]
        set y [expr {$y - $pin_length / 2.0}]
      }
      east {
        set size [list $pin_length $width]
        set x [expr {$x - $pin_length / 2.0}]
      }
      notch_north {
        set size [list $width $pin_length]
        set y [expr {$y + $pin_length / 2.0}]
      }
      notch_east {
        set size [list $pin_length $width]
        set x [expr {$x + $pin_length / 2.0}]
      }
    }
    place_pin -pin_name $port -layer $pin_layer($edge) -location [list $x $y] -pin_size $size
  }
  if {$place eq "elbow"} {
    set step [expr {$edge eq "north" ? $pin_pitch : -$pin_pitch}]
    set next($edge) [expr {$next($edge) + $step}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin table"
  }
}

# TIE CELLS
repair_tie_fanout -separation 4.0 [join $tie_low /]
repair_tie_fanout -separation 4.0 [join $tie_high /]

puts [format "elbow %.2f x %.2f um, notch corner at %.2f %.2f um" [expr {$die_right - $west_end}] [expr {$die_top - $notch_y}] $notch_x $notch_y]
write_db $build_dir/1_floorplan.odb
