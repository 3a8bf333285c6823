set level $::env(LEVEL)
set name [expr {[info exists ::env(NAME)] ? $::env(NAME) : $level}]
set out_dir $::env(OUT)
file mkdir $out_dir
source flow/settings.tcl
source flow/$level/settings.tcl

# A level of a later release names its module in its settings and takes
# that module's target.
if {![info exists design]} {
  set design $level
}
set target [dict get {rcf_slice 52.0 beckum_rcf 54.0} $design]
set tolerance 1.0

# DATABASE
# A DEF needs the LEF views that the layout was made with.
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

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# AREAS
# Standard cells leave out fill, decap and taps. A block is an SRAM or a
# hardened slice.
set cell_area 0.0
set sram_area 0.0
set slice_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    if {[$master getName] eq $sram_master} {
      set sram_area [expr {$sram_area + [area $master]}]
    } else {
      set slice_area [expr {$slice_area + [area $master]}]
    }
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
            && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
  }
}

# CORE
# The core is the die less the floorplan's margins. For the L of the top
# the margin runs along the whole perimeter, with a square added back at
# each of the five outer corners and taken off at the inner one.
set die [$block getDieArea]
if {[info exists core_space]} {
  lassign $core_space bottom top left right
  set core_area [expr {([$die dx] / double($dbu) - $left - $right) * ([$die dy] / double($dbu) - $bottom - $top)}]
} else {
  set points [[$block getDieAreaPolygon] getPoints]
  set twice_area 0.0
  set perimeter 0.0
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x1 y1
    lassign $next x2 y2
    set twice_area [expr {$twice_area + double($x1) * $y2 - double($x2) * $y1}]
    set perimeter [expr {$perimeter + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set die_area [expr {abs($twice_area) / 2.0 / $dbu / $dbu}]
  set core_area [expr {$die_area - $perimeter / $dbu * $edge_space + 4 * $edge_space * $edge_space}]
}
if {$cells == 0 || $core_area <= $slice_area} {
  error "no standard cells or no core in $database"
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_area - $slice_area)}]

# REPORT
set lines {}
lappend lines [format "%-24s %12s" $name "um2"]
lappend lines [format "%-24s %12.0f" "standard cells ($cells)" $cell_area]
lappend lines [format "%-24s %12.0f" "SRAMs" $sram_area]
lappend lines [format "%-24s %12.0f" "core" $core_area]
lappend lines [format "%-24s %12.0f" "slice outlines" $slice_area]
lappend lines [format "%-24s %11.2f%%" "utilization" $utilization]
lappend lines [format "%-24s %11.2f%%" "target" $target]
set verdict PASS
if {abs($utilization - $target) > $tolerance} {
  set verdict FAIL
  lappend lines [format "FAIL: %.2f%% is more than %.0f point from %.0f%%" $utilization $tolerance $target]
}
lappend lines "utilization of $name from [file tail $database]: $verdict"
set file [open $out_dir/report.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$verdict ne "PASS"} {
  exit 1
}
