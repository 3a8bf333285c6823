set level $::env(LEVEL)
set name [expr {[info exists ::env(NAME)] ? $::env(NAME) : $level}]
set out_dir $::env(OUT)
file mkdir $out_dir
source flow/settings.tcl
source flow/$level/settings.tcl

# DATABASE
set database $::env(DATABASE)
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  # A block view that is not built is left out, so that a DEF of spares
  # alone can be checked under a top's settings. A DEF that places the
  # block then fails to read.
  foreach lef $block_lefs {
    if {![file exists $lef]} {
      puts "block view $lef is not built and is not read"
      continue
    }
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [lindex $tie_low 0]
set tie_fanout 8
set failures {}

# GROUPS
# A spare is named spare_GROUP_INDEX_CELL by the flow.
set groups {}
set area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_[0-9]+_} [$inst getName] -> group]} {
    continue
  }
  dict lappend groups $group $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict size $groups] == 0} {
  lappend failures "no spare cells in $database"
}

# MIXES
# A group holds the cells of one of the level's mixes and one tie cell for
# every eight of their inputs.
set mixes {}
foreach {kind setting} {full spare_cells outside spare_cells_outside} {
  if {![info exists $setting]} {
    continue
  }
  set names {}
  set inputs 0
  foreach {cell count} [set $setting] {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      lappend failures "$setting names $cell, which is not in the library"
      continue
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend names $cell
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
    }
  }
  for {set copy 0} {$copy < ($inputs + $tie_fanout - 1) / $tie_fanout} {incr copy} {
    lappend names $tie_master
  }
  dict set mixes $kind [lsort $names]
}
if {[dict size $mixes] == 0} {
  lappend failures "the settings of $level give no spare cell mix"
}

set kinds {}
set kind_cells {}
set kind_area {}
dict for {kind mix} $mixes {
  dict set kind_cells $kind 0
  dict set kind_area $kind 0.0
}
dict for {group insts} $groups {
  set masters [lsort [lmap inst $insts {[$inst getMaster] getName}]]
  set kind {}
  dict for {candidate mix} $mixes {
    if {$masters eq $mix} {
      set kind $candidate
      break
    }
  }
  if {$kind eq ""} {
    lappend failures "group $group holds [llength $masters] cells that match no mix of $level: [join $masters {, }]"
    continue
  }
  dict lappend kinds $kind $group
  foreach inst $insts {
    set master [$inst getMaster]
    dict incr kind_cells $kind
    dict set kind_area $kind [expr {[dict get $kind_area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# EACH SPARE
# Fixed in place, no scan flop, every input on a tie-low net of its own
# group and every output without a load.
dict for {group insts} $groups {
  foreach inst $insts {
    set inst_name [$inst getName]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "$inst_name is [$inst getPlacementStatus], not fixed"
    }
    if {[$master findMTerm SCD] ne "NULL"} {
      lappend failures "$inst_name is a scan flop"
    }
    if {[$master getName] eq $tie_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "$inst_name/[$mterm getName]"
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend failures "$pin drives net [$net getName]"
        }
        continue
      }
      set driver {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $tie_master || ![string match spare_${group}_* [$driver getName]]} {
        lappend failures "$pin is on net [expr {$net eq "NULL" ? "none" : [$net getName]}], not on a tie-low net of group $group"
      }
    }
  }
}

# TIE NETS
dict for {group insts} $groups {
  foreach inst $insts {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set net [[$inst findITerm [lindex $tie_low 1]] getNet]
    if {$net eq "NULL"} {
      lappend failures "[$inst getName] drives nothing"
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $tie_fanout || [llength [$net getBTerms]] > 0} {
      lappend failures "tie net [$net getName] has $loads loads and [llength [$net getBTerms]] ports"
    }
    foreach iterm [$net getITerms] {
      if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
        lappend failures "tie net [$net getName] reaches [[$iterm getInst] getName]"
      }
    }
  }
}

# REPORT
set cells 0
dict for {group insts} $groups {
  incr cells [llength $insts]
}
set report [open $out_dir/report.txt w]
puts $report [format "%-28s %8s" "spare cells of $name" ""]
puts $report [format "%-28s %8d" groups [dict size $groups]]
puts $report [format "%-28s %8d" cells $cells]
puts $report [format "%-28s %8.1f" "area, um2" $area]
dict for {kind mix} $mixes {
  set count [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
  puts $report [format "%-28s %8d" "$kind mix, groups" $count]
  puts $report [format "%-28s %8d" "$kind mix, cells" [dict get $kind_cells $kind]]
  puts $report [format "%-28s %8.1f" "$kind mix, area, um2" [dict get $kind_area $kind]]
  puts $report "$kind mix, each group"
  foreach master [lsort -unique $mix] {
    puts $report [format "  %-26s %8d" $master [llength [lsearch -all -exact $mix $master]]]
  }
}
foreach failure $failures {
  puts $report "FAIL: $failure"
}
puts $report "spare cells of $name from [file tail $database]: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
set file [open $out_dir/report.txt]
puts [read $file]
close $file
if {[llength $failures]} {
  error "spare cell check failed: [llength $failures] findings"
}
