set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP MIX
set group_masters {}
foreach {name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell master $name is not in the library"
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    error "spare cell master $name is a scan flop, which the scan stitch would take"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend group_masters $master
  }
}
set group_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $group_masters]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]

# Every input is tied low through the group's own tie cells. A tie cell
# takes at most eight inputs, the sign-off's fanout limit on this kit.
set tie_fanout 8
set group_inputs 0
foreach master $group_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr group_inputs
    }
  }
}
set group_ties [expr {($group_inputs + $tie_fanout - 1) / $tie_fanout}]
for {set copy 0} {$copy < $group_ties} {incr copy} {
  lappend group_masters $tie_master
}

# FREE SITES
# Each row keeps the spans that no macro, fixed cell or blockage covers.
# The strips' rows belong to the port buffers and are left out.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set free {}
foreach row [$block getRows] {
  if {[string match STRIP_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span start end
      if {$x1 <= $start || $x0 >= $end} {
        lappend kept $span
        continue
      }
      if {$x0 > $start} {
        lappend kept [list $start $x0]
      }
      if {$x1 < $end} {
        lappend kept [list $x1 $end]
      }
    }
    set spans $kept
  }
  dict set free $row $spans
}

# PLACE ONE CELL
# The cell goes to the free site nearest the group's centre within its
# tile, snapped to the row's sites. Returns the row, x and the spans left.
proc spare_spot {free width tile center} {
  lassign $tile tx0 ty0 tx1 ty1
  lassign $center cx cy
  set best {}
  set best_cost Inf
  dict for {row spans} $free {
    set box [$row getBBox]
    if {[$box yMin] < $ty0 || [$box yMax] > $ty1} {
      continue
    }
    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    set row_cost [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$row_cost >= $best_cost} {
      continue
    }
    foreach span $spans {
      lassign $span start end
      set low [expr {max($start, $tx0)}]
      set high [expr {min($end, $tx1) - $width}]
      set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($high - $origin) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set x [expr {$origin + ((($cx - $width / 2) - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set cost [expr {$row_cost + abs($x + $width / 2 - $cx)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $x $span]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best row x span
  lassign $span start end
  set left {}
  foreach other [dict get $free $row] {
    if {$other ne $span} {
      lappend left $other
    }
  }
  if {$x > $start} {
    lappend left [list $start $x]
  }
  if {$x + $width < $end} {
    lappend left [list [expr {$x + $width}] $end]
  }
  dict set free $row $left
  return [list $row $x $free]
}

# GRID OF GROUPS
# The core is cut into tiles close to the pitch, and each tile whose rows
# hold a whole group gets one at its centre. A tile that does not is left
# empty, such as one over a macro or across a narrow channel's end.
set core [$block getCoreArea]
lassign $spare_pitch pitch_x pitch_y
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($pitch_x * $dbu)))}]
set lines [expr {max(1, round(([$core yMax] - [$core yMin]) / ($pitch_y * $dbu)))}]
set tile_width [expr {([$core xMax] - [$core xMin]) / $columns}]
set tile_height [expr {([$core yMax] - [$core yMin]) / $lines}]

set groups 0
set empty 0
set spare_count 0
set spare_area 0.0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $line * $tile_height}]
    set tile [list $x0 $y0 [expr {$x0 + $tile_width}] [expr {$y0 + $tile_height}]]
    set center [list [expr {$x0 + $tile_width / 2}] [expr {$y0 + $tile_height / 2}]]

    # A group is tried on a copy of the tile's free spans and kept only if
    # whole.
    set trial {}
    dict for {row spans} $free {
      set box [$row getBBox]
      if {[$box yMin] >= [lindex $tile 1] && [$box yMax] <= [lindex $tile 3] && [$box xMax] > $x0 && [$box xMin] < [lindex $tile 2]} {
        dict set trial $row $spans
      }
    }
    set spots {}
    foreach master $group_masters {
      set found [spare_spot $trial [$master getWidth] $tile $center]
      if {$found eq ""} {
        break
      }
      lassign $found row x trial
      lappend spots [list $master $row $x]
    }
    if {[llength $spots] < [llength $group_masters]} {
      incr empty
      continue
    }
    set free [dict merge $free $trial]

    set ties {}
    set cells {}
    set index 0
    foreach spot $spots {
      lassign $spot master row x
      set short [string map {sg13g2_ {}} [$master getName]]
      set inst [odb::dbInst_create $block $master "spare_${groups}_${index}_$short"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      if {$master eq $tie_master} {
        lappend ties $inst
      } else {
        lappend cells $inst
      }
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr spare_count
      incr index
    }

    # TIES
    # Each tie cell takes the next eight inputs. A spare flop's clock is
    # held low and its reset asserted, so it is on no tree and holds 0.
    set nets {}
    foreach tie $ties {
      set net [odb::dbNet_create $block "[$tie getName]_low"]
      [$tie findITerm $tie_pin] connect $net
      lappend nets $net
    }
    set load 0
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect [lindex $nets [expr {$load / $tie_fanout}]]
          incr load
        }
      }
    }
    # Fixed and do-not-touch, so that the placer and legalizer work round
    # the spares and repair neither resizes them nor buffers their ties. The
    # mark comes last, because a do-not-touch cell refuses new connections.
    foreach inst [concat $ties $cells] {
      $inst setDoNotTouch 1
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
    incr groups
  }
}
puts [format "spare cells: %d groups of %d cells on a %d x %d grid of %.2f x %.2f um, %d tiles empty, %d cells, %.1f um2" \
  $groups [llength $group_masters] $columns $lines [expr {$tile_width / double($dbu)}] [expr {$tile_height / double($dbu)}] \
  $empty $spare_count $spare_area]
if {$groups == 0} {
  error "no tile holds a spare cell group"
}
