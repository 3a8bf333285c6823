# Routed length against the half perimeter of each net's pins, for the
# signal nets whose pins all lie in an area (DATABASE, AREA in um, REPORT).
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(AREA) x0 y0 x1 y1
set shortest 20.0

set rows {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set xs {}
  set ys {}
  set inside 1
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      set inside 0
      break
    }
    lappend xs $x
    lappend ys $y
  }
  if {!$inside || [llength $xs] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no routed wire"
  }
  set length [expr {double([$wire getLength]) / $dbu}]
  incr routed
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set half [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$half < $shortest} {
    continue
  }
  lappend rows [list [$net getName] $length $half [expr {$length / $half}]]
}
if {$routed == 0} {
  error "no routed signal net in the area"
}

# SUMMARY
set rows [lsort -real -decreasing -index 3 $rows]
set file [open $::env(REPORT) w]
puts $file "database $::env(DATABASE), area $::env(AREA) um"
puts $file "signal nets with every pin in the area: $routed, of which [llength $rows] span $shortest um or more"
foreach bound {1.5 2.0 3.0} {
  set count 0
  foreach row $rows {
    if {[lindex $row 3] > $bound} {
      incr count
    }
  }
  puts $file [format "routed over %.1f times the half perimeter: %d" $bound $count]
}
puts $file [format "%-50s %10s %10s %6s" net "routed um" "half um" ratio]
foreach row [lrange $rows 0 14] {
  lassign $row name length half ratio
  puts $file [format "%-50s %10.1f %10.1f %6.2f" $name $length $half $ratio]
}
close $file
