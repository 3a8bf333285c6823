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
if {![info exists spare_scan_flops]} {
  set spare_scan_flops 0
}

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
foreach {kind setting} {full spare_cells outside spare_cells_outside register spare_cells_register} {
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

# RELEASED PLACES
# With REFERENCE, the DEF of the released layout, the level is a change in
# metal. Every spare of the released layout must still stand on its site
# with its master and orientation, and no spare may be added.
set used {}
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set reference $::env(REFERENCE)
  array set def_orient {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
  set released {}
  set file [open $reference]
  set in_components 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
      set in_components 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(spare_\S+)\s} $line -> inst_name]} {
      if {![regexp {^\s*-\s+\S+\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} \
          $line -> cell status x y orient]} {
        lappend failures "line of $inst_name in $reference cannot be read: [string trim $line]"
        continue
      }
      dict set released $inst_name [list $cell $x $y $def_orient($orient)]
    }
  }
  close $file
  if {[dict size $released] == 0} {
    lappend failures "no spare cells in $reference"
  }
  set placed {}
  dict for {group insts} $groups {
    foreach inst $insts {
      dict set placed [$inst getName] $inst
    }
  }
  dict for {inst_name place} $released {
    lassign $place cell x y orient
    if {![dict exists $placed $inst_name]} {
      lappend failures "$inst_name of [file tail $reference] is gone"
      continue
    }
    set inst [dict get $placed $inst_name]
    lassign [$inst getLocation] now_x now_y
    set now [list [[$inst getMaster] getName] $now_x $now_y [$inst getOrient]]
    if {$now ne $place} {
      lappend failures "$inst_name is $now, released as $place"
    }
  }
  dict for {inst_name inst} $placed {
    if {![dict exists $released $inst_name]} {
      lappend failures "$inst_name is not in [file tail $reference]"
    }
  }

  # A spare is used when a pin of its own reaches a net other than a tie
  # net of its group, or its output has a load. A tie cell is used when its
  # net reaches logic, as a constant of the change.
  dict for {group insts} $groups {
    foreach inst $insts {
      if {[[$inst getMaster] getName] eq $tie_master} {
        set net [[$inst findITerm [lindex $tie_low 1]] getNet]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {![string match spare_* [[$iterm getInst] getName]]} {
              dict set used [$inst getName] $inst
            }
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          set loaded [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
        } else {
          set loaded 1
          foreach other [$net getITerms] {
            set driver [$other getInst]
            if {[[$other getMTerm] getIoType] eq "OUTPUT" && [[$driver getMaster] getName] eq $tie_master
                && [string match spare_${group}_* [$driver getName]]} {
              set loaded 0
            }
          }
        }
        if {$loaded} {
          dict set used [$inst getName] $inst
          break
        }
      }
    }
  }
}

# EACH SPARE
# Fixed in place, no scan flop unless the level's mix has them, every input
# on a tie-low net of its own group and every output without a load. A used spare is wired as its fix
# needs.
dict for {group insts} $groups {
  foreach inst $insts {
    set inst_name [$inst getName]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "$inst_name is [$inst getPlacementStatus], not fixed"
    }
    if {[$master findMTerm SCD] ne "NULL" && !$spare_scan_flops} {
      lappend failures "$inst_name is a scan flop"
    }
    if {[dict exists $used $inst_name]} {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
          lappend failures "$inst_name/[$mterm getName] of a used spare is open"
        }
      }
      continue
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
      set load [[$iterm getInst] getName]
      if {[string match spare_${group}_* $load] || ([dict exists $used [$inst getName]] && ![string match spare_* $load])} {
        continue
      }
      lappend failures "tie net [$net getName] reaches $load"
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
if {[info exists reference]} {
  set used_groups [lsort -unique [lmap inst_name [dict keys $used] {lindex [split $inst_name _] 1}]]
  puts $report [format "%-28s %8d" "used groups" [llength $used_groups]]
  puts $report [format "%-28s %8d" "used cells" [dict size $used]]
  foreach inst_name [lsort -dictionary [dict keys $used]] {
    set pins {}
    foreach iterm [[dict get $used $inst_name] getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        if {$net ne "NULL" && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $tie_master]} {
          foreach load [$net getITerms] {
            if {![string match spare_* [[$load getInst] getName]]} {
              lappend pins "to [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
          }
        }
      }
    }
    puts $report "  used $inst_name [join $pins { }]"
  }
}
foreach failure $failures {
  puts $report "FAIL: $failure"
}
puts $report "spare cells of $name from [file tail $database][expr {[info exists reference] ? " against [file tail [file dirname $reference]]/[file tail $reference]" : ""}]: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
set file [open $out_dir/report.txt]
puts [read $file]
close $file
if {[llength $failures]} {
  error "spare cell check failed: [llength $failures] findings"
}
