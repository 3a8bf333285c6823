set level $::env(LEVEL)
set stage $::env(STAGE)
set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/pins.tcl
if {![info exists design]} {
  set design $level
}
if {![info exists floorplan_folder]} {
  set floorplan_folder $level
}
read_db build/$level/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# CELLS AND BLOCKS
set cells {}
set srams {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    } else {
      lappend slices $inst
    }
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells and SRAMs over the core, less the slice outlines at the top.
proc polygon_area {points} {
  set area 0.0
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set area [expr {$area + [lindex $point 0] * double([lindex $next 1]) - [lindex $next 0] * double([lindex $point 1])}]
  }
  return [expr {abs($area) / 2.0 / $::dbu / $::dbu}]
}

# The core is the die drawn in by the floorplan's margins. For the L of the
# top its area loses the margin along the perimeter and regains a square
# for each outer corner, less one for each inner corner, four in all.
set die_points [[$block getDieAreaPolygon] getPoints]
if {[info exists core_space]} {
  lassign $core_space space_bottom space_top space_left space_right
  set core_area [expr {([microns [$die dx]] - $space_left - $space_right) * ([microns [$die dy]] - $space_bottom - $space_top)}]
} else {
  set perimeter 0.0
  foreach point $die_points next [concat [lrange $die_points 1 end] [lrange $die_points 0 0]] {
    set perimeter [expr {$perimeter + [microns [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]]}]
  }
  set core_area [expr {[polygon_area $die_points] - $perimeter * $edge_space + 4 * $edge_space * $edge_space}]
}

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set sram_area 0.0
foreach inst $srams {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set slice_area 0.0
foreach inst $slices {
  set master [$inst getMaster]
  set slice_area [expr {$slice_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {($cell_area + $sram_area) / ($core_area - $slice_area)}]
puts [format "cells %d, cell area %.0f um2, SRAM area %.0f um2, core %.0f um2 less slices %.0f um2" \
  [llength $cells] $cell_area $sram_area $core_area $slice_area]
puts [format "utilization %.1f%% (target %.0f%%, within %.0f points)" \
  [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is more than %.0f points from %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $utilization_tolerance}] [expr {100 * $utilization_target}]]
}

# KEEP-OUTS
# No cell within the halo of a block, outside the core or in an area that
# carries wires only. The response strips hold only port buffers and
# antenna diodes, which may stand against the slice edge.
set halo [expr {round($sram_halo * $dbu)}]
set keep_outs {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend keep_outs [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] {}]
}
set strip_masters [list $port_buffer [lindex $antenna_diode 0]]
foreach inst $slices {
  set box [$inst getBBox]
  lappend keep_outs [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $strip_masters]
}
if {$design eq "beckum_rcf"} {
  set west {}
  set south {}
  foreach inst $slices {
    if {[$inst getOrient] eq $slice_orient(west)} {
      lappend west [$inst getBBox]
    } else {
      lappend south [$inst getBBox]
    }
  }
  set west [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $west]
  set south [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $south]

  # The notch corner is the one corner of the die outline that lies inside
  # its bounding box.
  set notch_x {}
  foreach point $die_points {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch_x $x
      set notch_y $y
    }
  }
  if {$notch_x eq ""} {
    error "the die outline has no notch corner"
  }
  set west_end [[lindex $west end] xMax]
  lappend keep_outs [list "west response strip" 0 $notch_y $west_end [[lindex $west 0] yMin] $strip_masters]
  lappend keep_outs [list "south response strip" $notch_x 0 [[lindex $south 0] xMin] $notch_y $strip_masters]
  lappend keep_outs [list "west outer channel" 0 [[lindex $west 0] yMax] $west_end [$die yMax] {}]
  lappend keep_outs [list "south inner channel" [[lindex $south 0] xMin] [[lindex $south 0] yMax] \
    [[lindex $south 0] xMax] [[lindex $south 1] yMin] {}]
  lappend keep_outs [list "notch" 0 0 $notch_x $notch_y {}]
}
foreach area $keep_outs {
  lassign $area name x1 y1 x2 y2 allowed
  set intruders {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] in $allowed} {
      continue
    }
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] cells lie in the $name, such as [lindex $intruders 0]"
  }
}

# Local density in the gap between the slice's SRAMs, which holds the
# elastic buffer.
if {$design eq "rcf_slice"} {
  set sram_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [lmap inst $srams {$inst getBBox}]]
  set gap_x1 [expr {[[lindex $sram_boxes 0] xMax] + $halo}]
  set gap_x2 [expr {[[lindex $sram_boxes 1] xMin] - $halo}]
  set gap_y1 [[lindex $sram_boxes 0] yMin]
  set gap_y2 [[lindex $sram_boxes 0] yMax]
  set gap_cells 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[overlaps $box $gap_x1 $gap_y1 $gap_x2 $gap_y2]} {
      set gap_cells [expr {$gap_cells + [microns [$box dx]] * [microns [$box dy]]}]
    }
  }
  set gap_density [expr {$gap_cells / ([microns [expr {$gap_x2 - $gap_x1}]] * [microns [expr {$gap_y2 - $gap_y1}]])}]
  puts [format "density in the SRAM gap %.1f%% (at most %.0f%%)" [expr {100 * $gap_density}] [expr {100 * $gap_density_limit}]]
  if {$gap_density > $gap_density_limit} {
    fail [format "density in the SRAM gap is %.1f%%" [expr {100 * $gap_density}]]
  }
}

# MACROS
# Slice: both SRAMs on the south edge of the core with their pins facing
# north. Top: the slices in the orientation of their arm, and the log SRAMs
# with their pins facing each other across the band.
proc signal_pin_centre_y {inst} {
  set low 1e18
  set high -1e18
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set y [lindex [box_centre [$iterm getBBox]] 1]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
  }
  return [list $low $high]
}

if {$design eq "rcf_slice"} {
  if {[llength $srams] != 2} {
    fail "the slice holds [llength $srams] SRAMs, not 2"
  }
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $sram_orient} {
      fail "SRAM [$inst getName] is placed [$inst getOrient], not $sram_orient"
    }
    if {[$box yMin] != [[$block getCoreArea] yMin]} {
      fail "SRAM [$inst getName] is not on the south edge of the core"
    }
    lassign [signal_pin_centre_y $inst] low high
    if {$low < [lindex [box_centre $box] 1]} {
      fail "SRAM [$inst getName] has pins below its middle, so they do not all face north"
    }
  }
} else {
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] >= $notch_y} {
      set arm west
    } else {
      set arm south
    }
    if {[$inst getOrient] ne $slice_orient($arm)} {
      fail "slice [$inst getName] in the $arm arm is placed [$inst getOrient], not $slice_orient($arm)"
    }
  }
  set log [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
  if {[llength $log] != 2} {
    fail "the top holds [llength $log] log SRAMs, not 2"
  } else {
    lassign $log lower upper
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      fail "the log SRAMs are placed [$lower getOrient] and [$upper getOrient], not MX below and R0 above"
    }
    set band [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {$band < 60.0 || $band > 80.0} {
      fail [format "the band between the log SRAMs is %.1f um, not 60 to 80 um" $band]
    }
    if {[lindex [signal_pin_centre_y $lower] 0] < [lindex [box_centre [$lower getBBox]] 1] ||
        [lindex [signal_pin_centre_y $upper] 1] > [lindex [box_centre [$upper getBBox]] 1]} {
      fail "the log SRAMs' pins do not face each other"
    }
    if {[[$lower getBBox] xMin] < $west_end || [[$lower getBBox] yMin] < $notch_y} {
      fail "the log SRAMs are not in the elbow"
    }
  }
}

# PIN SIDES
# Every port sits on the edge that the pin table gives it, on that edge's
# layer, and the slice's pins lie on the pin pitch.
set pitch [expr {round($pin_pitch * $dbu)}]
foreach group [read_pin_table $flow_dir/$floorplan_folder/pins.txt] {
  lassign $group edge place ports
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fail "port $port has no pin"
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$layer getName] ne $pin_layer($edge)} {
      fail "port $port is on [$layer getName], not $pin_layer($edge)"
    }
    lassign [box_centre $box] x y
    switch -- $edge {
      east {
        set on_edge [expr {[$box xMax] == [$die xMax]}]
        set along $y
      }
      south {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set along $x
      }
      north {
        set on_edge [expr {[$box yMax] == [$die yMax] && $x > $west_end}]
        set along $x
      }
      notch_north {
        set on_edge [expr {[$box yMin] == $notch_y && $x < $notch_x}]
        set along $x
      }
      notch_east {
        set on_edge [expr {[$box xMin] == $notch_x && $y < $notch_y}]
        set along $y
      }
    }
    if {!$on_edge} {
      fail "port $port is not on the $edge edge"
    }
    if {$design eq "rcf_slice" && abs(round($along) % $pitch) > 1} {
      fail "port $port is off the pin pitch"
    }
  }
}

# SCAN CHAINS
# Each chain runs from its start to scan_out[k] through scan inputs and
# lockup latches, every scan flop is on exactly one chain, the chains are
# of equal length within one flop, a lockup latch stands wherever the
# clock tree changes on the same edge and is open in the launching tree's
# idle phase, a change of edge goes straight without one, and no chain
# ends or meets a lockup latch on a synchronizer's first stage.
proc clock_tree {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*gcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

proc is_lockup {inst} {
  return [expr {[[$inst getMaster] getName] in [list $::lockup_master(rising) $::lockup_master(falling)]}]
}

# The next element of a chain is a scan input, a latch input or a scan
# output on the net, or behind buffers on it. Scan data passes through
# buffers only.
proc next_element {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [is_lockup $inst])} {
        lappend found [list element $inst]
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

set starts {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
  for {set bit 0} {[$inst findITerm "scan_out\[$bit\]"] ne "NULL"} {incr bit} {
    lappend starts [list [[$inst findITerm "scan_out\[$bit\]"] getNet] [clock_tree [[$inst findITerm $block_scan_clock] getNet]]]
  }
}
if {[llength $starts] == 0} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend starts [list [[$block findBTerm "scan_in\[$chain\]"] getNet] {}]
  }
}
# Spare scan flops stay off the chains, tied, until a fix wires them in.
set scan_flops 0
set spare_scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_scan_flops
  } else {
    incr scan_flops
  }
}
set lengths {}
array set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $starts $chain] net tree
  set length 0
  set latch_tree {}
  set last {}
  while {1} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      fail "chain $chain has [llength $found] successors after [expr {$last eq {} ? {its start} : [$last getName]}]"
      break
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$object getName]"
      }
      break
    }
    if {[info exists seen($object)]} {
      fail "chain $chain passes [$object getName] a second time"
      break
    }
    set seen($object) $chain
    if {[is_lockup $object]} {
      if {$last ne "" && [string match $sync_first_stage [string map {\\ {}} [$last getName]]]} {
        fail "chain $chain leaves the synchronizer stage [$last getName] through a lockup latch"
      }
      if {$tree ne ""} {
        set edge [lindex $tree 1]
        set expected $lockup_master([expr {$edge ? "falling" : "rising"}])
        if {[[$object getMaster] getName] ne $expected} {
          fail "chain $chain has [[$object getMaster] getName] at [$object getName] behind a tree of edge $edge, where $expected holds the data"
        }
        set gate [clock_tree [[$object findITerm [lindex $lockup_gate $edge]] getNet]]
        if {[lindex $gate 0] ne [lindex $tree 0] || [lindex $gate 1] != 0} {
          fail "chain $chain has its lockup latch [$object getName] on [lindex $gate 0], not on the launching root [lindex $tree 0]"
        }
      }
      set latch_tree $tree
      set net [[$object findITerm Q] getNet]
      set tree {}
      continue
    }
    set flop_tree [clock_tree [[$object findITerm CLK] getNet]]
    if {$tree ne "" && $flop_tree ne $tree && [lindex $flop_tree 1] == [lindex $tree 1]} {
      fail "chain $chain changes clock tree on the same edge at [$object getName] without a lockup latch"
    }
    if {$tree eq "" && $latch_tree ne "" && ($flop_tree eq $latch_tree || [lindex $flop_tree 1] != [lindex $latch_tree 1])} {
      fail "chain $chain has a lockup latch before [$object getName] where the tree or the edge does not change"
    }
    set latch_tree {}
    set tree $flop_tree
    set last $object
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$last ne "" && [string match $sync_first_stage [string map {\\ {}} [$last getName]]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set on_chains [expr [join [concat 0 $lengths] +]]
puts "scan chains: [join $lengths {, }] flops, $on_chains of $scan_flops scan flops"
if {$spare_scan_flops} {
  puts "spare scan flops off the chains: $spare_scan_flops"
}
if {$on_chains != $scan_flops} {
  fail "the chains hold $on_chains of $scan_flops scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "the chain lengths differ by more than one flop"
}

# ROUTING LAYERS
# The flow's top routing layer and the supply pins' layer are the ones that
# the limits give, no pin lies above the top routing layer, and TopMetal
# straps wider than 5 um keep 5 um from their neighbours over 50 um.
set limits_file signoff/$design.limits.toml
if {[info exists ::env(LEVEL_LIMITS)]} {
  set limits_file $::env(LEVEL_LIMITS)
}
set file [open $limits_file]
set limits [read $file]
close $file
regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer
if {$max_layer ne $limit_layer} {
  fail "the flow routes up to $max_layer, the limits up to $limit_layer"
}
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $limit_supply_layer} {
          fail "supply pin [$bterm getName] is on [$layer getName], not $limit_supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] is on [$layer getName], above $max_layer"
      }
    }
  }
}
set wide [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
foreach layer_name {TopMetal1 TopMetal2} {
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend straps [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set straps [lsort -integer -index 1 $straps]
  set count [llength $straps]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $straps $i] net_a ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $straps $j] net_b bx1 by1 bx2 by2
      if {$bx1 > $ax2 + $wide} {
        break
      }
      if {min($ax2 - $ax1, $ay2 - $ay1) <= $wide && min($bx2 - $bx1, $by2 - $by1) <= $wide} {
        continue
      }
      set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
      if {$gap_x > 0 && $gap_x < $wide && min($ay2, $by2) - max($ay1, $by1) > $run} {
        fail [format "%s straps at x %.2f and %.2f um are %.2f um apart" $layer_name [microns $ax1] [microns $bx1] [microns $gap_x]]
      }
      if {$gap_y > 0 && $gap_y < $wide && min($ax2, $bx2) - max($ax1, $bx1) > $run} {
        fail [format "%s straps at y %.2f and %.2f um are %.2f um apart" $layer_name [microns $ay1] [microns $by1] [microns $gap_y]]
      }
    }
  }
}

# OUTLINE
# A level on an outline of its own names its limits, and its die is held
# to their die area goal. The goal bounds the die's bounding box, which
# for the L of the top is more than the die itself.
if {[info exists ::env(LEVEL_LIMITS)]} {
  if {![regexp {\[\[goal\]\]\s*figure\s*=\s*"die_area_um2"\s*max\s*=\s*([0-9.]+)} $limits -> die_limit]} {
    fail "$limits_file gives no die area goal"
  } else {
    set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
    puts [format "die area %.0f um2 (at most %.0f um2 in %s)" $die_area $die_limit $limits_file]
    if {$die_area > $die_limit} {
      fail [format "die area %.0f um2 is over the goal of %.0f um2" $die_area $die_limit]
    }
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "floorplan check failed: [llength $failures] findings"
}
puts "floorplan check passed"
