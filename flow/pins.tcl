# Reads a pin order table: one group of ports a line, led by its edge and
# by where on that edge the group goes. A bus is written name[msb:lsb] and
# expands in that order.
proc read_pin_table {path} {
  set groups {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line edge place
    set ports {}
    foreach word [lrange $line 2 end] {
      if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> name msb lsb]} {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          lappend ports "$name\[$bit\]"
        }
      } else {
        lappend ports $word
      }
    }
    lappend groups [list $edge $place $ports]
  }
  close $file
  return $groups
}
