set level $::env(LEVEL)
set out_dir $::env(OUT)
set figures_dir $::env(FIGURES)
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
# Each mode and corner has its own slack file from the timing figures.
set rows {}
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    set path $figures_dir/${mode}_$corner/slack.txt
    if {[catch {open $path} file]} {
      lappend failures "no slack file $path"
      lappend rows [format "%-6s %-6s %9s" $mode $corner unread]
      continue
    }
    set text [read $file]
    close $file
    if {![regexp -line {^hold (-?\d+\.\d+) (-?\d+\.\d+)$} $text -> slack total]
        || ![regexp -line {^parasitics (\w+)$} $text -> parasitics]} {
      lappend failures "cannot read $path"
      lappend rows [format "%-6s %-6s %9s" $mode $corner unread]
      continue
    }
    lappend rows [format "%-6s %-6s %9.3f %9.3f  %s" $mode $corner $slack $total $parasitics]
    if {$slack < 0} {
      lappend failures [format "hold slack %.3f ns in mode %s at the %s corner" $slack $mode $corner]
    }
    if {$parasitics ne "extracted"} {
      lappend failures "no extracted parasitics in mode $mode at the $corner corner"
    }
  }
}

# REPORT
set lines {}
lappend lines [format "%-28s %10s %10s %7s" $level "hold um2" "cells um2" "share"]
lappend lines [format "%-28s %10.0f %10.0f %6.2f%%" "$hold_cells hold buffers" $hold_area $cell_area $share]
lappend lines [format "%-6s %-6s %9s %9s  %s" mode corner "hold ns" "tns ns" parasitics]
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
