set from 6_detail_place
source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
foreach line $unmatched_queries {
  lappend failures "constraint matches nothing: $line"
}
set setup_report $build_dir/reports/check_setup.rpt
file mkdir [file dirname $setup_report]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_report
set file [open $setup_report]
set findings [string trim [read $file]]
close $file

# A spare flop has its clock tied low on purpose, so its clock pin is taken
# from the unclocked list when a tie-low cell of its own group drives it.
set spare_clocks 0
set kept {}
foreach line [split $findings "\n"] {
  if {[regexp {^\s+(spare_([0-9]+)_[0-9]+_[^/]+)/CLK$} $line -> inst_name group]} {
    set net [[[$block findInst $inst_name] findITerm CLK] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $tie_low 0] &&
            [string match spare_${group}_* [[$iterm getInst] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      incr spare_clocks
      continue
    }
  }
  lappend kept $line
}
if {$spare_clocks > 0} {
  set kept [lmap line $kept {
    if {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $line -> count]} {
      set count [expr {$count - $spare_clocks}]
      if {$count == 0} {
        continue
      }
      set line "Warning: There are $count unclocked register/latch pins."
    }
    set line
  }]
  puts "spare flop clocks tied low: $spare_clocks"
}
set findings [string trim [join $kept "\n"]]
if {$findings ne ""} {
  lappend failures "constraint gaps, see $setup_report"
}

# PLACEMENT
# Every cell is legal, and every block is fixed, inside the core, on the
# manufacturing grid and clear of every other block.
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and
# each supply net reaches every cell and block pin without a break.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]}]} {
    lappend failures "supply net [$net getName] is broken"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "placement check failed: [llength $failures] findings"
}
puts "placement check passed: [llength $macros] macros"
