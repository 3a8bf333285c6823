# CLOCK TREE EDITS
# The sinks that a clock net reaches through the builder's cells, and the
# builder's cells that an edit left without loads.
proc tree_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match clkbuf_* [get_full_name $cell]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[tree_sinks [get_nets -of_objects $output]]
      }
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc unloaded_tree_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}
