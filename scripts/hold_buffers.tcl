set level $::env(LEVEL)
set name [expr {[info exists ::env(NAME)] ? $::env(NAME) : $level}]
set out_dir $::env(OUT)
set reports_dir $::env(REPORTS)
set flat_dir [expr {[info exists ::env(FLAT)] ? $::env(FLAT) : ""}]
file mkdir $out_dir
set limit 8.0
source flow/settings.tcl
source flow/$level/settings.tcl

# DATABASE
set database $::env(DATABASE)
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Hold repair names its buffers hold*. Standard cells leave out blocks,
# fill, decap and taps.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
      || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cell_area == 0.0} {
  error "no standard cells in $database"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set failures {}
if {$share >= $limit} {
  lappend failures [format "hold buffers take %.2f%% of the standard-cell area" $share]
}

# HOLD SLACK
# The level's own rows come from its final timing reports, which time it as
# its sign-off does (a slice under the top as its timing model). A top also
# gets the flat figures, with each slice's netlist and parasitics, as rows of
# their own.
set rows {}
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    set path $reports_dir/final_timing_${mode}_$corner.rpt
    if {[catch {open $path} file]} {
      lappend failures "no timing report $path"
      lappend rows [format "%-5s %-6s %-6s %9s %9s  %s" level $mode $corner unread "" $path]
      continue
    }
    set header [gets $file]
    set extracted 0
    set summary 0
    set slack ""
    set total ""
    set unparsed ""
    while {[gets $file line] >= 0} {
      if {[regexp {^read \S+\.spef$} $line]} {
        set extracted 1
      } elseif {[regexp {^check\s+group\s+slack ns$} $line]} {
        set summary 1
      } elseif {$summary} {
        if {[regexp {^hold\s+total negative\s+(-?\d+\.\d+)$} $line -> total]} {
          break
        } elseif {[regexp {^hold\s+\S.*\s(-?\d+\.\d+)$} $line -> group_slack]} {
          if {$slack eq "" || $group_slack < $slack} {
            set slack $group_slack
          }
        } elseif {![regexp {^setup\s+\S.*\s-?\d+\.\d+$} $line]} {
          set unparsed $line
          break
        }
      }
    }
    close $file
    if {![regexp "^level \\S+, mode $mode, corner $corner\$" $header] || $unparsed ne ""
        || $slack eq "" || $total eq ""} {
      lappend failures "cannot read the hold summary of $path"
      lappend rows [format "%-5s %-6s %-6s %9s %9s  %s" level $mode $corner unread "" $path]
      continue
    }
    lappend rows [format "%-5s %-6s %-6s %9.4f %9.4f  %s" level $mode $corner $slack $total $path]
    if {$slack < 0} {
      lappend failures [format "hold slack %.4f ns in mode %s at the %s corner" $slack $mode $corner]
    }
    if {!$extracted} {
      lappend failures "no extracted parasitics in $path"
    }
  }
}

if {$flat_dir ne ""} {
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      set path $flat_dir/${mode}_$corner/slack.txt
      if {[catch {open $path} file]} {
        lappend failures "no slack file $path"
        lappend rows [format "%-5s %-6s %-6s %9s %9s  %s" flat $mode $corner unread "" $path]
        continue
      }
      set text [read $file]
      close $file
      if {![regexp -line {^hold (-?\d+\.\d+) (-?\d+\.\d+)$} $text -> slack total]
          || ![regexp -line {^parasitics (\w+)$} $text -> parasitics]} {
        lappend failures "cannot read $path"
        lappend rows [format "%-5s %-6s %-6s %9s %9s  %s" flat $mode $corner unread "" $path]
        continue
      }
      lappend rows [format "%-5s %-6s %-6s %9.4f %9.4f  %s" flat $mode $corner $slack $total $path]
      if {$slack < 0} {
        lappend failures [format "flat hold slack %.4f ns in mode %s at the %s corner" $slack $mode $corner]
      }
      if {$parasitics ne "extracted"} {
        lappend failures "no extracted parasitics in $path"
      }
    }
  }
}

# REPORT
set lines {}
lappend lines [format "%-28s %10s %10s %7s" $name "hold um2" "cells um2" "share"]
lappend lines [format "%-28s %10.0f %10.0f %6.2f%%" "$hold_cells hold buffers" $hold_area $cell_area $share]
lappend lines [format "%-5s %-6s %-6s %9s %9s  %s" timing mode corner "hold ns" "tns ns" source]
lappend lines {*}$rows
foreach failure $failures {
  lappend lines "FAIL: $failure"
}
lappend lines [format "hold buffers under %.0f%% and hold met: %s" $limit [expr {[llength $failures] ? "FAIL" : "PASS"}]]
set file [open $out_dir/report.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
