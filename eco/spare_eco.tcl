set from 0_start
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join $flow_dir .. eco common.tcl]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set before [net_pins]
set_routing_layers -signal $min_layer-$max_layer
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# CHANGE ON THE SPARES
# Each gate of the plan takes its spare off the group's tie net and joins
# the nets it names. Nets named eco_* are new. Every input of a spare that
# a gate takes must be named, so that none stays on a tie by mistake.
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "net $name is not in the layout"
  }
  return [odb::dbNet_create $::block $name]
}

set used {}
proc eco_gate {name spare pins} {
  set inst [$::block findInst $spare]
  if {$inst eq "NULL"} {
    error "spare $spare of gate $name is not in the layout"
  }
  if {![$inst isFixed]} {
    error "spare $spare is not fixed"
  }
  # Spares and their tie nets are kept from the repairs by dont_touch,
  # which the edit lifts for a moment.
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
      }
    }
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare $spare has no pin $pin"
    }
    set net [eco_net $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "input [$iterm getName] of spare $spare is left open"
    }
  }
  $inst setDoNotTouch 1
  lappend ::used [list $name $spare [[$inst getMaster] getName]]
}

proc eco_move {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin $name/$pin is not connected"
  }
  $iterm disconnect
  set net [eco_net $net]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

source $::env(PLAN)

# Tie cells whose every load a gate took keep a net with no load.
set ties_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    incr ties_left
  }
}
set channel [open $build_dir/1_eco_spares.txt w]
foreach item $used {
  puts $channel [join $item " "]
}
close $channel
puts "spare ECO: [llength $used] spares taken, $ties_left tie cells left with no load"

# ROUTE OF THE CHANGE
# Only nets whose pins changed lose their wires. Every cell stays where it
# is, fill too, so the router changes metal and vias alone.
set changed [touched_since $before]
puts "nets to route again: [llength $changed]"
set channel [open $build_dir/1_eco_nets.txt w]
puts $channel [join $changed \n]
close $channel
set held {}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net isDoNotTouch]} {
    dict set held $net 1
    $net setDoNotTouch 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      dict set held $inst 1
      $inst setDoNotTouch 0
    }
  }
}
route_again $changed
foreach object [dict keys $held] {
  $object setDoNotTouch 1
}
route_until_clean $report_dir/1_eco_drc.rpt 8
set violations [check_antennas -report_file $report_dir/1_eco_antenna.rpt]
if {$violations} {
  error "$violations antenna violations after the route"
}

# OUTPUTS
write_db $build_dir/1_eco.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build_dir/final_pg.v
