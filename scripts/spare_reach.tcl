set level $::env(LEVEL)
set name [expr {[info exists ::env(NAME)] ? $::env(NAME) : $level}]
set out_dir $::env(OUT)
set used_list [expr {[info exists ::env(USED)] ? $::env(USED) : ""}]
file mkdir $out_dir
source flow/settings.tcl
source flow/$level/settings.tcl

# DATABASE
set database $::env(DATABASE)
if {![file exists $database]} {
  error "FAIL: no database $database"
}
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  set lefs [expr {[info exists block_lefs] ? $block_lefs : [list $sram_lef]}]
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CELL CLASSES
# A fix can join any standard cell of the design's own logic. Spares, the
# physical cells and the clock tree's buffers and inverters are left out,
# a clock cell by the clock net on its output.
set physical {^sg13g2_(fill|decap|antenna|tie|tap)}
set tree_cell {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set groups {}
set logic_x {}
set logic_y {}
set clock_cells 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $inst_name]} {
    if {![regexp {^spare_([0-9]+)_([0-9]+)_(\w+)$} $inst_name -> group index type]} {
      lappend failures "spare $inst_name is not named spare_GROUP_INDEX_TYPE"
      continue
    }
    dict lappend groups $group $inst
    continue
  }
  if {[$master getType] ne "CORE" || [regexp $physical [$master getName]]} {
    continue
  }
  if {[regexp $tree_cell [$master getName]] && [drives_clock $inst]} {
    incr clock_cells
    continue
  }
  lassign [centre $inst] x y
  lappend logic_x $x
  lappend logic_y $y
}
if {[dict size $groups] == 0} {
  lappend failures "no spare cells in $database"
}
if {[llength $logic_x] == 0} {
  lappend failures "no logic cells in $database"
}

# GROUPS
# Distances are Manhattan, from the centre of the box round a group's
# cells to the centre of each logic cell, the measure of the reach bound.
set bounds {20 50 100 200}
set rows {}
foreach group [lsort -integer [dict keys $groups]] {
  set insts [dict get $groups $group]
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach inst $insts {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set gx [expr {($x_min + $x_max) / 2.0}]
  set gy [expr {($y_min + $y_max) / 2.0}]
  set nearest 1e18
  set within50 0
  set within100 0
  foreach x $logic_x y $logic_y {
    set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= 50.0} {
      incr within50
    }
    if {$distance <= 100.0} {
      incr within100
    }
  }
  lappend rows [list $group [llength $insts] [expr {$gx / $dbu}] [expr {$gy / $dbu}] $nearest $within50 $within100]
}

# USED SPARES
# Each listed spare's distance to every cell and port on its signal nets.
# Its own group's tie cells are left out, and a listed spare that reaches
# nothing else is an error of the list or of the fix.
set used_rows {}
if {$used_list ne ""} {
  if {![file exists $used_list]} {
    lappend failures "no list of used spares $used_list"
  } else {
    set file [open $used_list]
    set used_names [lsearch -all -inline -not [split [read $file] "\n"] {}]
    close $file
    if {[llength $used_names] == 0} {
      lappend failures "the list $used_list names no spare"
    }
    foreach spare_name $used_names {
      set spare_name [string trim $spare_name]
      set spare [$block findInst $spare_name]
      if {$spare eq "NULL" || ![regexp {^spare_([0-9]+)_} $spare_name -> group]} {
        lappend failures "used spare $spare_name is not a spare of $name"
        continue
      }
      lassign [centre $spare] sx sy
      set joined 0
      foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $spare || [string match spare_${group}_*_tielo [$inst getName]]} {
            continue
          }
          lassign [centre $inst] x y
          lappend used_rows [list $spare_name $pin [$net getName] "[$inst getName]/[[$other getMTerm] getName]" \
            [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]]
          incr joined
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {!$found} {
            lappend failures "port [$bterm getName] on [$net getName] has no placed pin"
            continue
          }
          lappend used_rows [list $spare_name $pin [$net getName] "port [$bterm getName]" \
            [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]]
          incr joined
        }
      }
      if {$joined == 0} {
        lappend failures "used spare $spare_name connects to nothing but its group's ties"
      }
    }
  }
}

# REPORT
proc distance_text {distance} {
  return [expr {$distance >= 1e17 ? "none" : [format %.1f $distance]}]
}

set report [open $out_dir/report.txt w]
puts $report "spare groups of $name from [file tail $database]"
puts $report "logic cells [llength $logic_x]"
puts $report "clock tree cells left out $clock_cells"
puts $report [format "%6s %6s %10s %10s %12s %10s %10s" group cells x_um y_um nearest_um within_50 within_100]
foreach row $rows {
  puts $report [format "%6d %6d %10.1f %10.1f %12s %10d %10d" {*}[lreplace $row 4 4 [distance_text [lindex $row 4]]]]
}
foreach bound $bounds {
  set count 0
  foreach row $rows {
    if {[lindex $row 4] <= $bound} {
      incr count
    }
  }
  puts $report "groups within $bound um of logic: $count of [llength $rows]"
}
if {[llength $used_rows]} {
  puts $report [format "%-24s %-6s %-32s %-40s %10s" spare pin net connects_to distance_um]
  foreach row $used_rows {
    puts $report [format "%-24s %-6s %-32s %-40s %10.1f" {*}$row]
  }
}
foreach failure $failures {
  puts $report "FAIL: $failure"
}
puts $report "spare reach of $name: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report

# The same group table for the documents.
set table [open $out_dir/groups.rst w]
puts $table ".. Generated by scripts/spare_reach.tcl from $database, level $name."
puts $table ""
puts $table ".. list-table:: Spare groups of $name and the logic round them (Manhattan distances from the group's centre)"
puts $table "   :header-rows: 1"
puts $table ""
foreach cell {Group Cells "x (um)" "y (um)" "Nearest logic cell (um)" "Logic cells within 50 um" "Logic cells within 100 um"} {
  puts $table [expr {$cell eq "Group" ? "   * - $cell" : "     - $cell"}]
}
foreach row $rows {
  lassign $row group cells x y nearest within50 within100
  puts $table "   * - $group"
  foreach value [list $cells [format %.1f $x] [format %.1f $y] [distance_text $nearest] $within50 $within100] {
    puts $table "     - $value"
  }
}
close $table

set file [open $out_dir/report.txt]
puts [read $file]
close $file
if {[llength $failures]} {
  error "spare reach failed: [llength $failures] findings"
}
