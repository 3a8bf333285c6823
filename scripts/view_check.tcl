set side $::env(SIDE)
set corner $::env(CORNER)
set out $::env(OUT)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# The level's SRAM master is the 512x32 unless SRAM_MASTER names another.
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} {
  set sram_master $::env(SRAM_MASTER)
}

# LIBRARIES AND NETLISTS
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_[dict get $sram_suffix $corner].lib
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# PARASITICS
# The first file is the top's own, and each further one goes under the
# instance named before it.
set spef_files $::env(SPEF)
if {[llength $spef_files]} {
  read_spef [lindex $spef_files 0]
  foreach {instance spef} [lrange $spef_files 1 end] {
    read_spef -path $instance $spef
  }
}

# CONSTRAINTS
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc slacks {pins} {
  set setup INF
  set hold INF
  foreach pin $pins {
    foreach {name side} {setup max hold min} {
      set slack [get_property $pin slack_$side]
      if {$slack ne "INF" && ([set $name] eq "INF" || $slack < [set $name])} {
        set $name $slack
      }
    }
  }
  return [list $setup $hold]
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# SLACKS
# A slice pin is judged by the worst path through it. Seen flat, that is
# the worst slack at the leaf pins behind it: the loads inside the slice
# for an input, the loads at the top for an output.
set file [open $out w]
puts $file "# $side $corner"
set clock_pins [get_ports -quiet $::env(CLOCK_PORTS)]
if {$side in {model layout}} {
  foreach port [get_ports *] {
    if {$port in $clock_pins} continue
    puts $file "[get_full_name $port] [get_property $port direction] [join [slacks [list $port]]]"
  }
} else {
  foreach instance [get_cells $::env(BLOCKS)] {
    set name [get_full_name $instance]
    foreach pin [get_pins -of_objects $instance] {
      set port [string range [get_full_name $pin] [string length $name/] end]
      if {$port in $::env(BLOCK_CLOCKS) || $port in {VDD VSS}} continue
      set direction [get_property $pin direction]
      if {$side eq "hier"} {
        set pins [list $pin]
      } elseif {$direction eq "input"} {
        set pins [leaf_pins [get_nets $name/$port] input]
      } else {
        set pins [leaf_pins [get_nets -of_objects $pin] input]
      }
      puts $file "$name/$port $direction [join [slacks $pins]]"
    }
  }
}
close $file
puts "slacks of $side at $corner written to $out"
