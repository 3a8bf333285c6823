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

# CLOCK
# New registers are clocked by new leaf buffers, each over a group of at
# most eight registers within 100 um of the group's centre, for the kit's
# fanout limit and the sign-off's clock slew. Groups taken in the order of
# the guessed places spread over up to 620 um and drove 171 ps of slew at
# the typical corner, against 150 ps. A leaf buffer copies the master of
# the leaf buffer beside the group's first register and hangs on a net of
# that tree at the same depth and polarity with a free fanout, so that its
# arrival stays with the tree's other leaves. Each tree net takes one new
# buffer at most, because three on one net made its leaves 0.27 ns later.
# The tree net is the one whose pins come nearest the group, and the
# buffer starts at that nearest point, inside the net's own box, because a
# buffer placed by a lone far register drew a tree net of 54 um to 1,349 um
# and made the registers below it 1.4 ns late.
proc centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# The point of a net's pin box nearest to a given point.
proc nearest_point {net x y} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set nx [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set ny [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  return [list $nx $ny]
}

set model {}
set channel [open $build_dir/1_eco_clock.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line flop leaf
  dict set model [$block findInst $flop] [$block findInst $leaf]
}
close $channel

set clock_fanout 8
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set free [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} [dict keys $model]]
set used_tree_nets {}
set buffers {}
while {[llength $free]} {
  set members [list [lindex $free 0]]
  set free [lrange $free 1 end]
  while {[llength $members] < $clock_fanout && [llength $free]} {
    lassign [centre $members] cx cy
    set best {}
    set distance Inf
    foreach inst $free {
      lassign [centre [list $inst]] x y
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $distance} {
        set distance $d
        set best $inst
      }
    }
    if {$distance > $reach} {
      break
    }
    lappend members $best
    set free [lsearch -all -inline -not -exact $free $best]
  }
  lassign [centre $members] cx cy

  set leaf [dict get $model [lindex $members 0]]
  set tree_net {}
  set distance Inf
  foreach {net parity} [same_depth_nets [input_net $leaf] 3] {
    if {$parity || [dict exists $used_tree_nets $net]} {
      continue
    }
    set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$sinks >= $clock_fanout} {
      continue
    }
    lassign [nearest_point $net $cx $cy] x y
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $distance} {
      set distance $d
      set tree_net $net
      set spot [list $x $y]
    }
  }
  if {$tree_net eq ""} {
    error "no net of the tree above [$leaf getName] has a free fanout"
  }
  dict set used_tree_nets $tree_net 1

  set count [llength $buffers]
  set buffer [odb::dbInst_create $block [$leaf getMaster] eco_clkbuf_$count]
  set leaf_net [odb::dbNet_create $block eco_clknet_$count]
  $leaf_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tree_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $leaf_net
    }
  }
  foreach inst $members {
    [$inst findITerm CLK] connect $leaf_net
  }
  $buffer setLocation {*}$spot
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  puts "leaf [$buffer getName] on [$tree_net getName] beside [$leaf getName], [llength $members] registers"
}

set channel [open $build_dir/2_place_cells.txt w]
set clock_new {}
foreach buffer $buffers {
  puts $channel "added [$buffer getName] [[$buffer getMaster] getName]"
  dict set clock_new $buffer 1
}
close $channel
place_new_cells $clock_new $build_dir/2_place_clock_fill.txt
check_placement -verbose
global_connect

write_touched_nets $before $build_dir/2_place_nets.txt
write_db $build_dir/2_place.odb
