# NET SNAPSHOTS
# The pins of every signal net, so that a stage can name the nets it
# touched: the new ones and those whose pins changed.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc touched_since {before} {
  set names {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

proc write_touched_nets {before path} {
  set file [open $path w]
  foreach name [touched_since $before] {
    puts $file $name
  }
  close $file
}

# The nets that the given stages touched and that still exist.
proc eco_nets {stages} {
  set names {}
  foreach stage $stages {
    foreach path [glob -nocomplain $::build_dir/${stage}_nets.txt $::build_dir/${stage}_*_nets.txt] {
      set channel [open $path]
      foreach name [split [string trim [read $channel]] \n] {
        if {$name ne "" && [[ord::get_db_block] findNet $name] ne "NULL"} {
          dict set names $name 1
        }
      }
      close $channel
    }
  }
  return [dict keys $names]
}

# ROUTING AGAIN
# Joining each touched net again inside a routing session gives it a fresh
# global route, and the session takes its detailed wires off. The router
# then runs until it leaves no violation, each call going on from the
# wires of the one before.
proc route_again {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

proc route_until_clean {report calls} {
  global min_layer max_layer
  for {set call 1} {$call <= $calls} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set channel [open $report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "detailed route call $call: $markers violations"
    if {$markers == 0} {
      return
    }
  }
  error "$markers router violations left after $calls calls"
}

# CELL RECORDS
# Each stage lists the cells it added and removed, fill cells apart.
proc eco_cells {kind {pattern *_cells.txt}} {
  set names {}
  foreach file [lsort [glob -nocomplain $::build_dir/$pattern]] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq $kind} {
        lappend names [lindex $line 1]
      }
    }
    close $channel
  }
  return $names
}

# FILL AND START CELLS
# Fill cells leave while new cells are placed or routed and come back
# where no new cell landed, under their own names. The strips' fill stays,
# since their rows take only port buffers and pin diodes. Start cells are
# locked meanwhile, take their own status back after, and must not have
# moved.
proc take_fill {} {
  set fills {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::fill_cells [$master getName]] < 0 || [string match strip_fill_* [$inst getName]]} {
      continue
    }
    lappend fills [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
  return $fills
}

proc lock_start {new} {
  set start {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new $inst]} {
      continue
    }
    lappend start [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    if {[$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $start
}

proc release_start {start} {
  set moved 0
  foreach item $start {
    lassign $item inst status location
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location} {
      puts "start cell moved: [$inst getName]"
      incr moved
    }
  }
  if {$moved} {
    error "$moved start cells moved"
  }
}

proc put_fill_back {fills new record} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst $new {
    # A new cell that a repair took out again is skipped.
    if {[catch {$inst getBBox} box]} {
      continue
    }
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channel [open $record w]
  set restored 0
  foreach item $fills {
    lassign $item name master location orient status
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set clash 0
    foreach box $taken {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
        set clash 1
        break
      }
    }
    if {$clash} {
      puts $channel "removed $name"
      continue
    }
    set fill [odb::dbInst_create $block $master $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus $status
    incr restored
  }
  close $channel
  puts "fill cells: $restored kept, [expr {[llength $fills] - $restored}] removed"
}

proc place_new_cells {new record} {
  set fills [take_fill]
  set start [lock_start $new]
  detailed_placement
  release_start $start
  put_fill_back $fills [dict keys $new] $record
}

# CLOCK TREE NETS
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

# The nets of the tree at the depth of the given one, found by going up
# to some levels and down again, each with its inversions against the
# given net.
proc same_depth_nets {net levels} {
  set top $net
  set parity 0
  for {set level 0} {$level < $levels} {incr level} {
    set driver [clock_driver $top]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set parity [expr {$parity ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
    set top [input_net $driver]
  }
  set found [list $top $parity]
  for {set down 0} {$down < $level} {incr down} {
    set next {}
    foreach {upper upper_parity} $found {
      foreach iterm [$upper getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          continue
        }
        set lower [output_net $inst]
        if {$lower ne ""} {
          lappend next $lower [expr {$upper_parity ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
        }
      }
    }
    set found $next
  }
  return $found
}
