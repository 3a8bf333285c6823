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

# RESPONSE NETS
# The nets from the response ports through their port buffers to the slice
# pins. The slices capture responses on rclk's falling edge, half a period
# after they change, so these paths have over 4 ns of hold at every corner.
# Hold repair still put delay cells on some of them, which landed far from
# the strips and broke setup, so they are held while it runs.
proc response_nets {} {
  set nets {}
  foreach port [get_ports {rsp0* rsp1* rsp2* rsp3*}] {
    set net [get_nets -of_objects $port]
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return $nets
}
