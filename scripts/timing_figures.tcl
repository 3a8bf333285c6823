set level $::env(LEVEL)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT)
file mkdir $out_dir

# LIBRARIES
# The cells take the flow platform's Liberty, which the sign-off reads.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# The level's SRAM master is the 512x32 unless SRAM_MASTER names another.
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} {
  set sram_master $::env(SRAM_MASTER)
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_[dict get $sram_suffix $corner].lib

# NETLISTS
# The top is read flat, with every slice instance linked to the slice's own
# netlist. A level of a later release keeps its module's name.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $design

# PARASITICS
# SPEF lists the level's own file first and then one slice file for each
# slice instance, which takes its path. Without parasitics (SPEF none) the
# figures are written as such, and every judgement of them fails.
set spef_files $::env(SPEF)
set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == rcf_slice" *] {get_full_name $cell}]]
if {$spef_files eq "none"} {
  set parasitics none
} elseif {[llength $spef_files] != [llength $slices] + 1} {
  error "[llength $slices] slice instances and [llength $spef_files] SPEF files"
} else {
  read_spef [lindex $spef_files 0]
  foreach slice $slices spef [lrange $spef_files 1 end] {
    read_spef -path $slice $spef
  }
  set parasitics extracted
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# SLACK
set file [open $out_dir/slack.txt w]
puts $file "parasitics $parasitics"
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts $file [format "%s %.4f %.4f" $check [expr {abs($worst) < 5e-5 ? 0.0 : $worst}] [expr {abs($total) < 5e-5 ? 0.0 : $total}]]
}
close $file

# CLOCK ARRIVALS
# Latency of the active edge at every register clock pin, from the late
# arrival at the slow corner less the time of the clock edge that launched
# it. Only the kit's flops count: macros and clock gates are no sinks of the
# tree, and a pin that this clock does not reach belongs to another clock.
if {$corner eq "slow"} {
  set file [open $out_dir/arrivals.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      if {![string match sg13g2_* $master] || [string match *lgcp* $master]} {
        continue
      }
      with_output_to_variable text [list report_arrival -digits 4 $pin]
      foreach {- edge late} [regexp -all -inline "\\($name (\[\\^v\])\\) r -?\\d\[\\d.\]*:(-?\\d\[\\d.\]*)" $text] {
        set source [expr {$edge eq "^" ? $rise : $fall}]
        puts $file [format "%s %s %.4f" $name [get_full_name $pin] [expr {$late - $source}]]
      }
    }
  }
  close $file
}
# SHIFT CLOCK AT THE SLICE PINS
# Early and late arrival of tclk at each slice's clock pins, against which
# flat timing holds the slice's skew budget between them.
if {$mode eq "shift" && [llength $slices]} {
  set file [open $out_dir/pins.txt w]
  foreach slice $slices {
    foreach pin {cclk rclk} {
      # The timer gives no arrival at a hierarchical pin, so the cells that
      # the pin's net reaches inside the slice stand for it.
      set early Inf
      set late -Inf
      foreach load [get_pins -of_objects [get_nets $slice/$pin] -filter "direction == input"] {
        set early [expr {min($early, [get_property $load arrival_min_rise])}]
        set late [expr {max($late, [get_property $load arrival_max_rise])}]
      }
      if {$early == Inf || $late == -Inf} {
        error "no rising tclk arrival behind $slice/$pin"
      }
      puts $file [format "%s %s %.4f %.4f" $slice $pin $early $late]
    }
  }
  close $file
}
puts "timing figures of $level, mode $mode, corner $corner written to $out_dir"
