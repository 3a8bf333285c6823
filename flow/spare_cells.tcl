set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP MIX
# A mix expands to its cells, widest first, then the group's own tie cells.
# Every input is tied low through them, at most eight inputs a tie cell,
# the sign-off's fanout limit on this kit.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set tie_fanout 8

# A level may give its groups scan flops (spare_scan_flops), which the
# scan stitch then leaves out by their spare names.
if {![info exists spare_scan_flops]} {
  set spare_scan_flops 0
}

proc spare_group {db mix tie_master tie_fanout} {
  set masters {}
  foreach {name count} $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell master $name is not in the library"
    }
    if {[$master findMTerm SCD] ne "NULL" && !$::spare_scan_flops} {
      error "spare cell master $name is a scan flop, which the scan stitch would take"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters $master
    }
  }
  set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  for {set copy 0} {$copy < ($inputs + $tie_fanout - 1) / $tie_fanout} {incr copy} {
    lappend masters $tie_master
  }
  return $masters
}

set full_masters [spare_group $db $spare_cells $tie_master $tie_fanout]
set outside_masters $full_masters

# A slice may give the tiles whose centre lies at or east of
# spare_register_from (um) a larger mix of its own (spare_cells_register),
# for the register bus's read data at the interface pins.
set register_masters {}
if {[info exists spare_cells_register]} {
  set register_masters [spare_group $db $spare_cells_register $tie_master $tie_fanout]
}

# REGISTER AREA
# With a second mix, only tiles that reach into the elbow take the full
# one. The elbow lies east of the west arm's slices and north of the south
# arm's, as the floorplan places them.
set register_area {}
if {[info exists spare_cells_outside]} {
  set outside_masters [spare_group $db $spare_cells_outside $tie_master $tie_fanout]
  set core [$block getCoreArea]
  set elbow_x {}
  set elbow_y {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq $slice_orient(west)} {
      lappend elbow_x [$box xMax]
    } elseif {[$inst getOrient] eq $slice_orient(south)} {
      lappend elbow_y [$box yMax]
    }
  }
  if {$elbow_x eq "" || $elbow_y eq ""} {
    error "spare_cells_outside needs slices in both arms to find the elbow"
  }
  set register_area [list [tcl::mathfunc::max {*}$elbow_x] [tcl::mathfunc::max {*}$elbow_y] [$core xMax] [$core yMax]]
  puts [format "spare cells: full mix in the elbow from %.2f %.2f um" \
    [expr {[lindex $register_area 0] / double($dbu)}] [expr {[lindex $register_area 1] / double($dbu)}]]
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

# A level may keep its spares off supply straps on the layers that it names
# (spare_strap_layers), as the legalizer keeps every other cell off them.
# On the 1K top the Metal2 straps of the south response strip cross the
# channel west of the log SRAMs.
if {[info exists spare_strap_layers]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $spare_strap_layers} {
          lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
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

# KEEPOUT
# A level may leave tiles without a group where its placement puts no logic
# within reach (spare_keepout, boxes in um that hold the tile's centre).
proc spare_keepout_holds {center} {
  if {![info exists ::spare_keepout]} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $center x y
  foreach box $::spare_keepout {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 * $dbu && $x <= $x1 * $dbu && $y >= $y0 * $dbu && $y <= $y1 * $dbu} {
      return 1
    }
  }
  return 0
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
set outside_groups 0
set register_groups 0
set empty 0
set spare_count 0
set spare_area 0.0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $line * $tile_height}]
    set tile [list $x0 $y0 [expr {$x0 + $tile_width}] [expr {$y0 + $tile_height}]]
    set center [list [expr {$x0 + $tile_width / 2}] [expr {$y0 + $tile_height / 2}]]
    if {[spare_keepout_holds $center]} {
      incr empty
      continue
    }
    set outside 0
    if {$register_area ne ""} {
      lassign $register_area ax0 ay0 ax1 ay1
      set outside [expr {[lindex $tile 2] <= $ax0 || [lindex $tile 3] <= $ay0 || $x0 >= $ax1 || $y0 >= $ay1}]
    }
    set group_masters [expr {$outside ? $outside_masters : $full_masters}]
    set register_group [expr {$register_masters ne "" && [lindex $center 0] >= $spare_register_from * $dbu}]
    if {$register_group} {
      set group_masters $register_masters
    }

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
    incr outside_groups $outside
    incr register_groups $register_group
    incr groups
  }
}
set grid [format "a %d x %d grid of %.2f x %.2f um" $columns $lines [expr {$tile_width / double($dbu)}] [expr {$tile_height / double($dbu)}]]
if {$register_masters ne ""} {
  puts [format "spare cells: %d groups of %d cells and %d of %d cells from x %.2f um on %s, %d tiles empty, %d cells, %.1f um2" \
    [expr {$groups - $register_groups}] [llength $full_masters] $register_groups [llength $register_masters] \
    $spare_register_from $grid $empty $spare_count $spare_area]
} elseif {$register_area eq ""} {
  puts [format "spare cells: %d groups of %d cells on %s, %d tiles empty, %d cells, %.1f um2" \
    $groups [llength $full_masters] $grid $empty $spare_count $spare_area]
} else {
  puts [format "spare cells: %d groups of %d cells and %d of %d cells on %s, %d tiles empty, %d cells, %.1f um2" \
    [expr {$groups - $outside_groups}] [llength $full_masters] $outside_groups [llength $outside_masters] $grid \
    $empty $spare_count $spare_area]
}
if {$groups == 0} {
  error "no tile holds a spare cell group"
}
