set from 4_global_place
source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE OF EACH FLOP
# A flop's tree is the net where its clock starts, traced back through
# buffers, inverters and clock gates, and the number of inversions on the
# way. A clock mux output starts a tree of its own.
proc clock_tree {net} {
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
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

set trees {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  dict lappend trees $tree $inst
  set root_net([lindex $tree 0]) [$block findNet [lindex $tree 0]]
}

# ORDER
# Each tree stays in one piece, and flops of one tree follow a serpentine
# through the rows so that the scan wires stay short. The scan ports are
# timed on the rising edge, and a falling-edge flop next to one of them has
# only half a period, so falling-edge trees are spliced into the first
# rising-edge tree after its flop nearest to them.
proc serpentine {insts} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A level may keep the flops behind each clock gate in one run
# (scan_gate_runs). A chain that leaves a gate's subtree for another one's
# crosses a skew that the tree does not bound, and on the 2.1 top the
# record queue entries' gates stood up to 0.23 ns apart, which every such
# hop paid in hold cells. The runs follow the serpentine order of their
# first flops.
proc clock_gate {net} {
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
    if {[string match sg13g2_*gcp_* $master]} {
      return [$inst getName]
    }
    if {![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc gate_runs {insts} {
  set runs {}
  foreach inst [serpentine $insts] {
    dict lappend runs [clock_gate [[$inst findITerm CLK] getNet]] $inst
  }
  return [concat {*}[dict values $runs]]
}

if {![info exists scan_gate_runs]} {
  set scan_gate_runs 0
}

set rising {}
set falling {}
foreach {tree insts} [lsort -index 0 -stride 2 $trees] {
  set run {}
  foreach inst [expr {$scan_gate_runs ? [gate_runs $insts] : [serpentine $insts]}] {
    lappend run [list $tree $inst]
  }
  if {[lindex $tree 1]} {
    lappend falling $run
  } else {
    lappend rising $run
  }
}
set sequence [concat {*}[lrange $rising 1 end]]
set host [lindex $rising 0]
foreach run $falling {
  if {[llength $host] < 2} {
    error "no rising-edge tree has two flops to hold the falling-edge trees"
  }
  lassign [[lindex $run 0 1] getLocation] fx fy
  set nearest 0
  set best Inf
  for {set index 0} {$index < [llength $host] - 1} {incr index} {
    lassign [[lindex $host $index 1] getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set host [linsert $host [expr {$nearest + 1}] {*}$run]
}
set sequence [concat $host $sequence]

# CHAINS
# The flops are cut into chains whose lengths differ by one at most. A chain
# must not end on the first stage of a synchronizer, nor leave a clock tree
# on one through a lockup latch, so such a flop swaps places with the one
# before it. At a tree's end that is the nearest one in the tree which is no
# first stage, because the first stages of one synchronizer are often
# placed side by side.
proc is_sync_first_stage {inst} {
  return [string match $::sync_first_stage [string map {\\ {}} [$inst getName]]]
}

set total [llength $sequence]
set first 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set members [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [is_sync_first_stage [lindex $members $last 1]]} {
    set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
    incr last -1
  }
  if {[is_sync_first_stage [lindex $members end 1]]} {
    error "chain $chain can only end on a synchronizer's first stage"
  }
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    lassign [lindex $members $index] tree inst
    if {[is_sync_first_stage $inst] && [lindex $members $index+1 0] ne $tree} {
      set other [expr {$index - 1}]
      while {$other >= 0 && [lindex $members $other 0] eq $tree && [is_sync_first_stage [lindex $members $other 1]]} {
        incr other -1
      }
      if {$other < 0 || [lindex $members $other 0] ne $tree} {
        error "chain $chain leaves a tree on a synchronizer's first stage"
      }
      set moved [lindex $members $other]
      set members [lreplace $members $other $other [lindex $members $index]]
      set members [lreplace $members $index $index $moved]
    }
  }
  if {[lindex $members 0 0 1] || [lindex $members end 0 1]} {
    error "chain $chain starts or ends on a falling-edge flop"
  }
  lappend chains $members
}

# CHAIN STARTS
# At a level without blocks, chain k starts at scan_in[k]. Where hardened
# blocks hold the chains, chain k starts at the k-th scan output of the
# blocks in name order, in the tree of the block's clock pin.
set starts {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master findMTerm "scan_out\[0\]"] eq "NULL"} {
    continue
  }
  set block_tree [clock_tree [[$inst findITerm $block_scan_clock] getNet]]
  set root_net([lindex $block_tree 0]) [$block findNet [lindex $block_tree 0]]
  for {set bit 0} {[$master findMTerm "scan_out\[$bit\]"] ne "NULL"} {incr bit} {
    set iterm [$inst findITerm "scan_out\[$bit\]"]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_out_$bit"]
    }
    lappend starts [list [$iterm getNet] $block_tree]
  }
}
if {[llength $starts] == 0} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend starts [list [[$block findBTerm "scan_in\[$chain\]"] getNet] {}]
  }
}
if {[llength $starts] != $scan_chains} {
  error "found [llength $starts] chain starts for $scan_chains chains"
}

# STITCH
# Where a chain passes from one tree to another on the same edge, a lockup
# latch on the launching tree's root holds the data for half a period, so
# the skew between the trees is no hold risk in shift. The latch is open in
# the launching flops' idle phase: low for a rising-edge tree, high for a
# falling-edge one. Where the chain also changes edge, the capture already
# comes half a period from the launch, so the flops are wired straight. A
# latch there would open on the capturing edge and give no hold at all.
# The latch stands beside the flop that launches into it, because that flop
# may be a reset synchronizer's last stage, whose net must stay short.
set lockup(0) [$db findMaster $lockup_master(rising)]
set lockup(1) [$db findMaster $lockup_master(falling)]
set tie [$db findMaster [lindex $tie_high 0]]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $starts $chain] in_net start_tree
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]

  # Free the scan output of the constant that the netlist gives it.
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    foreach input [$inst getITerms] {
      set source [$input getNet]
      if {[$input isInputSignal] && $source ne "NULL"} {
        $input disconnect
        if {[llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
          set tie_inst [[lindex [$source getITerms] 0] getInst]
          odb::dbInst_destroy $tie_inst
          odb::dbNet_destroy $source
        }
      }
    }
    odb::dbInst_destroy $inst
  }

  set previous_net $in_net
  set previous_inst {}
  set previous_tree $start_tree
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member tree inst
    set edge [lindex $tree 1]
    if {$previous_tree ne "" && $tree ne $previous_tree && $edge == [lindex $previous_tree 1]} {
      set name "scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block $lockup($edge) $name]
      set high [odb::dbInst_create $block $tie "${name}_tie"]
      set high_net [odb::dbNet_create $block "${name}_high"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$high findITerm [lindex $tie_high 1]] connect $high_net
      [$latch findITerm RESET_B] connect $high_net
      [$latch findITerm [lindex $lockup_gate $edge]] connect $root_net([lindex $previous_tree 0])
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      lassign [[expr {$previous_inst eq "" ? $inst : $previous_inst}] getLocation] x y
      $latch setLocation $x $y
      $high setLocation $x $y
      $latch setPlacementStatus PLACED
      $high setPlacementStatus PLACED
      set previous_net $latch_net
      incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous_net
    }
    set previous_tree $tree
    set previous_inst $inst
    incr position
  }

  # The last flop drives the scan output through a buffer, so that the port
  # keeps its own net and loads no functional net.
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
  lassign [[lindex $chains $chain end 1] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: $position flops, from [[lindex $chains $chain 0 1] getName] to [[lindex $chains $chain end 1] getName]"
}
puts "lockup latches: $latches"

global_connect

write_db $build_dir/5_scan_stitch.odb
