lassign $argv top file_list sdc out_dir threads blackboxes
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# The level's SRAM master: the 512x32 unless the make include names another.
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SYNTH_SRAM)] && $::env(SYNTH_SRAM) ne ""} {
  set sram $::env(SYNTH_SRAM)
}

# LIBRARIES
# The first Liberty file sets the units, so the SRAM's slow view comes last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# CELL CHOICE
# Scan flops are swapped in after the floorplan and clock gates come only
# from the wrapper, so synthesis may not use either for plain logic.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
set channel [open $file_list r]
set files [split [string trim [read $channel]] "\n"]
close $channel
set box_options {}
foreach box $blackboxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$files

# REGISTERS
# Registers keep their names and their number, and store the source value,
# so that the sign-off RTL check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# KEPT CELLS
set kept [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]
if {[llength $kept]} {
  set_dont_touch $kept
}

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# Cell counts with and without buffers, for the run records.
set total 0
set buffers 0
set inverters 0
foreach cell [get_cells *] {
  incr total
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  }
}
set channel [open $out_dir/synth_count.txt w]
puts $channel "cells $total"
puts $channel "buffers $buffers"
puts $channel "inverters $inverters"
puts $channel "cells_without_buffers [expr {$total - $buffers}]"

# Worst setup slack by capturing clock, over register and macro inputs.
foreach clock [all_clocks] {
  set clock [get_name $clock]
  set worst($clock) 1e30
  set pins [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]]
  foreach pin $pins {
    set worst($clock) [expr {min($worst($clock), [get_property $pin slack_max])}]
  }
}
foreach macro [get_cells -filter "ref_name == $sram"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set port_name [get_property $pin name]
    set clock_pin [get_pins [get_full_name $macro]/[string index $port_name 0]_CLK]
    foreach clock [get_property $clock_pin clocks] {
      set worst([get_name $clock]) [expr {min($worst([get_name $clock]), [get_property $pin slack_max])}]
    }
  }
}
foreach clock [lsort [array names worst]] {
  if {$worst($clock) < 1e29} {
    puts $channel "setup_slack_$clock [format %.3f $worst($clock)]"
  }
}
set outputs 1e30
foreach port [all_outputs] {
  set outputs [expr {min($outputs, [get_property $port slack_max])}]
}
if {$outputs < 1e29} {
  puts $channel "setup_slack_outputs [format %.3f $outputs]"
}
close $channel
