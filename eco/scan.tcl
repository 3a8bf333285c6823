set from 2_place
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]
set before [net_pins]

# CLOCK TREE OF A FLOP
# As the 1.0 stitch traces it: back through buffers, inverters and clock
# gates to the net where the tree starts, with the parity of inversions.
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

# CHAINS
# Each chain is walked from its start at a slice's scan output through the
# scan inputs of flops and lockup latches to its scan output buffer.
proc scan_load {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set name [[$iterm getInst] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $name]) || [string match scan_out_buffer_* $name]} {
      return $iterm
    }
  }
  # Repair buffers, inverter pairs and hold cells may stand between two
  # scan cells.
  if {$depth < 20} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set found [scan_load [$output getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
              return $found
            }
          }
        }
      }
    }
  }
  return {}
}

set chains {}
set chain_of {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] findMTerm "scan_out\[0\]"] eq "NULL"} {
    continue
  }
  for {set bit 0} {[$inst findITerm "scan_out\[$bit\]"] ne "NULL"} {incr bit} {
    set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    set flops {}
    while {1} {
      set load [scan_load $net]
      if {$load eq ""} {
        error "chain from [$inst getName] scan_out\[$bit\] ends on [$net getName] with no scan load"
      }
      set next [$load getInst]
      if {[string match scan_out_buffer_* [$next getName]]} {
        break
      }
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend flops $next
        dict set chain_of $next [llength $chains]
      }
      set net [[$next findITerm Q] getNet]
    }
    lappend chains $flops
  }
}
set lengths [lmap flops $chains {llength $flops}]
puts "top share of each chain before: $lengths"

# NEW FLOPS
# The top's shares of the chains must still differ by one at most, which
# gives each chain a quota of new flops. A new flop goes right ahead of
# the nearest flop of its own clock tree in a chain, so the chain does not
# change tree at it and needs no lockup latch, and whatever drove that
# flop's scan input drives the new one. Pairs of new flop and chain are
# taken nearest first, the quotas' lower ends first and then the rest.
set new {}
foreach name [eco_cells added] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    lappend new $inst
  }
}
set chain_count [llength $chains]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new]}]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set need {}
foreach length $lengths {
  if {$length > $base + 1} {
    error "a chain already holds $length of the top's flops, more than [expr {$base + 1}]"
  }
  lappend need [expr {$base - $length}]
}

array set tree_of {}
foreach flops $chains {
  foreach flop $flops {
    set tree_of($flop) [clock_tree [[$flop findITerm CLK] getNet]]
  }
}
set pairs {}
foreach inst $new {
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set best {}
    set distance Inf
    foreach flop [lindex $chains $chain] {
      if {$tree_of($flop) ne $tree} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $flop
      }
    }
    if {$best ne ""} {
      lappend pairs [list $distance $inst $chain $best]
    }
  }
}
set pairs [lsort -real -index 0 $pairs]
set host_of {}
set taken [lrepeat $chain_count 0]
foreach phase {lower upper} {
  foreach pair $pairs {
    lassign $pair distance inst chain flop
    if {[dict exists $host_of $inst]} {
      continue
    }
    set quota [lindex $need $chain]
    if {$phase eq "upper"} {
      if {$longer == 0} {
        break
      }
      incr quota
    }
    if {[lindex $taken $chain] >= $quota} {
      continue
    }
    dict set host_of $inst [list $chain $flop]
    lset taken $chain [expr {[lindex $taken $chain] + 1}]
    if {$phase eq "upper" && [lindex $taken $chain] > [lindex $need $chain]} {
      incr longer -1
    }
  }
}
if {[dict size $host_of] != [llength $new]} {
  error "[expr {[llength $new] - [dict size $host_of]}] new flops found no chain within its quota"
}

set inserted 0
foreach inst $new {
  lassign [dict get $host_of $inst] chain flop
  set own_q [[$inst findITerm Q] getNet]
  if {$own_q eq "NULL"} {
    set own_q [odb::dbNet_create $block "eco_scan_q_$inserted"]
    [$inst findITerm Q] connect $own_q
  }
  set scan_in [$flop findITerm SCD]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $own_q
  [$inst findITerm SCD] connect $scan_net
  set flops [lindex $chains $chain]
  lset chains $chain [linsert $flops [lsearch -exact $flops $flop] $inst]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  puts "[$inst getName] into chain $chain ahead of [$flop getName]"
  incr inserted
}
puts "top share of each chain after: $lengths"
puts "flops stitched: $inserted"

write_touched_nets $before $build_dir/3_scan_nets.txt
write_db $build_dir/3_scan.odb
