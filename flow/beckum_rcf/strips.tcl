# PIN DIODES
# Each slice input has its own diode, named after the pin, which stands in
# the strip or channel beside it. Repair and the clock tree put new nets on
# those pins, so every stage that may do so moves each diode back onto the
# net of its pin. A diode that found no row near its pin (under the west
# arm) stays on the net where the placement stage left it, because on the
# pin's net it would only lengthen the wire that it should protect.
proc pin_diode_name {iterm} {
  return [string map {[ _ ] _ . _} "antenna_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
}

proc attach_pin_diodes {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::diode_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set diode [$block findInst [pin_diode_name $iterm]]
      set net [$iterm getNet]
      if {$diode eq "NULL" || $net eq "NULL"} {
        continue
      }
      set anode [$diode findITerm [lindex $::antenna_diode 1]]
      set pin_box [$iterm getBBox]
      set diode_box [$diode getBBox]
      set distance [expr {abs([$pin_box xMin] - [$diode_box xMin]) + abs([$pin_box yMin] - [$diode_box yMin])}]
      if {$distance > $::diode_reach * [$block getDbUnitsPerMicron]} {
        continue
      }
      if {[$anode getNet] ne $net} {
        $anode disconnect
        $anode connect $net
        incr moved
      }
    }
  }
  return $moved
}

# STRIP FILL
# The strips' rows are only for the port buffers and the pin diodes. Once
# those are legal, fill cells take every free site, so that no later stage
# places logic there, whose wires would crowd the buses along the strip.
proc strip_fill {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters {}
  foreach name $::fill_cells {
    set master [$db findMaster $name]
    lappend masters [list [$master getWidth] $master]
  }
  set masters [lsort -integer -decreasing -index 0 $masters]
  set fills 0
  foreach row [$block getRows] {
    if {![string match STRIP_* [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
        lappend taken [list [$cell xMin] [$cell xMax]]
        $inst setPlacementStatus FIRM
      }
    }
    set x [$box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span start end
      foreach item $masters {
        lassign $item width master
        while {$x + $width <= $start} {
          set fill [odb::dbInst_create $block $master "strip_fill_$fills"]
          $fill setOrient [$row getOrient]
          $fill setLocation $x [$box yMin]
          $fill setPlacementStatus FIRM
          set x [expr {$x + $width}]
          incr fills
        }
      }
      set x [expr {max($x, $end)}]
    }
  }
  return $fills
}

# STRIP BLOCKAGES
# The strips' rows exist from the floorplan on, so that the grid draws
# their rails, but global placement must leave them empty.
proc strip_rows {} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    if {[string match STRIP_* [$row getName]]} {
      lappend found $row
    }
  }
  return $found
}

proc block_strips {} {
  set block [ord::get_db_block]
  foreach row [strip_rows] {
    set box [$row getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc open_strips {} {
  set boxes {}
  foreach row [strip_rows] {
    set box [$row getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set opened 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  return $opened
}
