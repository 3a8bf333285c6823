set from ../beckum_rcf/9_detail_route
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set before [net_pins]

# 1.1 NETLIST
# Register names match between the netlist and the database, gate and net
# names do not. A net is named here as the netlist spells it, without the
# escape.
set channel [open $build_dir/synth.v]
set text [read $channel]
close $channel
set input_ports {}
foreach {- range names} [regexp -all -inline {\n\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);} $text] {
  foreach name [split [string map {, " "} $names]] {
    if {$name eq ""} {
      continue
    }
    if {[regexp {\[(\d+):(\d+)\]} $range - high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set input_ports "$name\[$bit\]" 1
      }
    } else {
      dict set input_ports $name 1
    }
  }
}
foreach {- master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
  if {$master eq "module"} {
    continue
  }
  set name [string trimleft $name \\]
  set cell_master($name) $master
  set pins {}
  foreach {- pin value} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|\\\S+|[^()\s]+)\s*\)} $body] {
    if {[string index $value 0] eq "\{"} {
      set bits [lmap bit [split [string trim $value "{} \n"] ,] {string trim $bit}]
      set width [llength $bits]
      set bit_pins {}
      for {set index 0} {$index < $width} {incr index} {
        lappend bit_pins "$pin\[[expr {$width - 1 - $index}]\]" [lindex $bits $index]
      }
    } else {
      set bit_pins [list $pin $value]
    }
    foreach {bit_pin net} $bit_pins {
      set net [string trimleft $net \\]
      lappend pins $bit_pin $net
      set mterm [[$db findMaster $master] findMTerm $bit_pin]
      if {$mterm eq "NULL"} {
        error "no pin $bit_pin on $master of $name"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        set driver($net) [list $name $bit_pin]
      }
    }
  }
  set cell_pins($name) $pins
}
puts "1.1 netlist: [array size cell_master] cells"

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_boundary {name} {
  set master [[ord::get_db] findMaster $::cell_master($name)]
  return [expr {[$master isSequential] || [$master getType] ne "CORE"}]
}

# CHANGED AND NEW REGISTERS
set changed {}
set new {}
set channel [open $::env(CHANGES)]
foreach line [split [string trim [read $channel]] \n] {
  if {![regexp {^(.*):data$} $line - name]} {
    error "unparsed change: $line"
  }
  if {![info exists cell_master($name)]} {
    error "changed register $name is not in the 1.1 netlist"
  }
  if {[$block findInst [db_name $name]] eq "NULL"} {
    lappend new $name
  } else {
    lappend changed $name
  }
}
close $channel
puts "registers: [llength $changed] changed, [llength $new] new"

# NEW REGISTERS
# A new register is the scan twin of its synthesized cell, as the scan swap
# makes it. Its clock, reset and scan enable are joined further down, once
# it has a place.
set added {}
foreach name $new {
  set master [$db findMaster $scan_twin($cell_master($name))]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend added $inst
}

# CONES
# Each changed or new register's D is traced back through combinational
# cells to register outputs, ports and block pins. The cells on the way are
# made anew as eco_cell_N on nets eco_net_N. Tie cells have no inputs and
# come along as cells of the cone.
array set copy {}
array set copy_net {}
set cell_count 0
set net_count 0

proc boundary_net {net} {
  global driver block input_ports
  if {[info exists driver($net)]} {
    lassign $driver($net) name pin
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "boundary cell $name of net $net is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "eco_[string map {\\ {} [ _ ] _ . _ $ _} $name]_$pin"]
    }
    return [$iterm getNet]
  }
  if {![dict exists $input_ports $net]} {
    error "net $net has no driver in the 1.1 netlist"
  }
  # An input port is read behind its port buffer, as every 1.0 load is.
  set port_net [[$block findBTerm $net] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm X]
  }
  return $port_net
}

proc cone_net {net} {
  global driver copy copy_net cell_master cell_pins block db net_count cell_count added
  if {[info exists copy_net($net)]} {
    return $copy_net($net)
  }
  if {![info exists driver($net)] || [is_boundary [lindex $driver($net) 0]]} {
    set found [boundary_net $net]
    if {[string match *dbITerm* $found]} {
      set found [$found getNet]
    }
    set copy_net($net) $found
    return $found
  }
  lassign $driver($net) name pin
  set db_net [odb::dbNet_create $block eco_net_$net_count]
  incr net_count
  set copy_net($net) $db_net
  set inst [odb::dbInst_create $block [$db findMaster $cell_master($name)] eco_cell_$cell_count]
  incr cell_count
  set copy($name) $inst
  lappend added $inst
  foreach {cell_pin cell_net} $cell_pins($name) {
    set iterm [$inst findITerm $cell_pin]
    if {[$iterm isOutputSignal]} {
      if {$cell_pin eq $pin} {
        $iterm connect $db_net
      } elseif {[info exists copy_net($cell_net)]} {
        $iterm connect $copy_net($cell_net)
      }
    } else {
      $iterm connect [cone_net $cell_net]
    }
  }
  return $db_net
}

# Q of the new registers first, since their cones read them.
foreach name $new {
  foreach {pin net} $cell_pins($name) {
    if {$pin in {Q Q_N}} {
      cone_net $net
    }
  }
}

set old_nets {}
foreach name [concat $changed $new] {
  set inst [$block findInst [db_name $name]]
  set d_net [dict get $cell_pins($name) D]
  set target [cone_net $d_net]
  set d [$inst findITerm D]
  if {[$d getNet] ne "NULL"} {
    lappend old_nets [$d getNet]
    $d disconnect
  }
  $d connect $target
}
puts "cone copy: $cell_count cells, $net_count nets"

# SWEEP
# Cells of the old cones that drive nothing are removed, repair buffers
# included, until none is left. A net that only antenna diodes load is dead
# too, and its diodes go with it.
set removed {}
set work $old_nets
array set dead {}
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[info exists dead($net)]} {
    continue
  }
  set source {}
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set source $inst
    } elseif {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} {
      lappend diodes $inst
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  foreach diode $diodes {
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  if {$source ne "" && ![[$source getMaster] isSequential] && [[$source getMaster] getType] eq "CORE"} {
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
    lappend removed [$source getName]
    odb::dbInst_destroy $source
  }
  if {[llength [$net getITerms]] == 0} {
    set dead($net) 1
    odb::dbNet_destroy $net
  }
}
puts "swept: [llength $removed] cells"

# FIRST PLACES
# A new cell starts at the mean place of the placed cells that it shares a
# net with, and cells that only meet new cells follow in later rounds.
# Clock, reset and scan enable are left out, since they reach far.
proc location_of {inst} {
  global guess
  if {[info exists guess($inst)]} {
    return $guess($inst)
  }
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

array set guess {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[info exists guess($other_inst)]} {
          set place $guess($other_inst)
        } elseif {[$other_inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
          set box [$other getBBox]
          set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
          set place {}
        }
        if {[llength $place]} {
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
      }
    }
    if {[llength $xs]} {
      set guess($inst) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $added {
  if {![info exists guess($inst)]} {
    error "no place found for [$inst getName]"
  }
  $inst setLocation {*}$guess($inst)
  $inst setPlacementStatus PLACED
}

# RESET AND SCAN ENABLE
# Each new register takes the reset net of the nearest register that had
# the same reset in the 1.1 netlist, and the scan enable net of the
# nearest scan flop, with at most four new loads on one net.
proc nearest_net {inst pin candidates} {
  global net_loads
  lassign [location_of $inst] x y
  set best {}
  set distance Inf
  foreach other $candidates {
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || [dict exists $net_loads $net] && [dict get $net_loads $net] >= 4} {
      continue
    }
    lassign [location_of $other] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    error "no net for $pin of [$inst getName]"
  }
  dict incr net_loads $best
  return $best
}

set net_loads {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && $inst ni $added} {
    lappend scan_flops $inst
  }
}
foreach name $new {
  set inst [$block findInst [db_name $name]]
  set reset [dict get $cell_pins($name) RESET_B]
  set clock [dict get $cell_pins($name) CLK]
  set partners {}
  foreach other $scan_flops {
    set other_name [string map {\\ {}} [$other getName]]
    if {[info exists cell_pins($other_name)] && [dict exists $cell_pins($other_name) RESET_B]
        && [dict get $cell_pins($other_name) RESET_B] eq $reset && [dict get $cell_pins($other_name) CLK] eq $clock} {
      lappend partners $other
    }
  }
  if {[llength $partners] == 0} {
    error "no register shares the clock and reset of $name"
  }
  set partners_of($inst) $partners
  [$inst findITerm RESET_B] connect [nearest_net $inst RESET_B $partners]
  [$inst findITerm SCE] connect [nearest_net $inst SCE $scan_flops]
}

# CLOCK
# The new registers get their leaf buffers once they have legal places.
# Each takes the leaf buffer of its nearest partner as the model for its
# own, as the placement stage reads from this record.
set channel [open $build_dir/1_eco_clock.txt w]
foreach name $new {
  set inst [$block findInst [db_name $name]]
  lassign [location_of $inst] x y
  set leaf {}
  set distance Inf
  foreach partner $partners_of($inst) {
    lassign [location_of $partner] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $distance} {
      set distance $d
      set leaf [clock_driver [[$partner findITerm CLK] getNet]]
    }
  }
  if {$leaf eq ""} {
    error "no leaf buffer beside the partners of $name"
  }
  puts $channel "[$inst getName] [$leaf getName]"
}
close $channel

global_connect

# RECORD
set channel [open $build_dir/1_eco_cells.txt w]
foreach inst $added {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $channel "removed $name"
}
close $channel
write_touched_nets $before $build_dir/1_eco_nets.txt
write_db $build_dir/1_eco.odb
