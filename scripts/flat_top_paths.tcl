# Worst setup and hold by path group over the paths of a flat top that
# leave or enter the top's own logic, for comparison with the top's own
# timing on the slices' views. Paths that start and end in one slice are
# the slice's own and are left out.
set level $::env(LEVEL)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT)
file mkdir $out_dir

# LIBRARIES
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
read_liberty $kit_dir/sg13g2_sram/lib/$::env(SRAM_MASTER)_[dict get $sram_suffix $corner].lib

# NETLISTS AND PARASITICS
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $design
set slices [lsort [lmap cell [get_cells -filter "ref_name == rcf_slice" *] {get_full_name $cell}]]
set spef_files $::env(SPEF)
if {[llength $spef_files] != [llength $slices] + 1} {
  error "[llength $slices] slice instances and [llength $spef_files] SPEF files"
}
read_spef [lindex $spef_files 0]
foreach slice $slices spef [lrange $spef_files 1 end] {
  read_spef -path $slice $spef
}

set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# PATHS
# The worst paths of each group are read in slack order until one is found
# that does not lie inside a single slice.
proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_slice\d+)/} $name - slice]} {
    return $slice
  }
  return top
}

set file [open $out_dir/groups.txt w]
foreach {check side} {setup max hold min} {
  foreach group [sta::path_group_names] {
    set found 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 4000 -endpoint_path_count 1 -path_group $group] {
      set start [owner [get_property $path startpoint]]
      set end [owner [get_property $path endpoint]]
      if {$start eq $end && $start ne "top"} {
        continue
      }
      puts $file [format "%s %s %.4f %s %s" $check $group [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      set found 1
      break
    }
    if {!$found} {
      puts $file "$check $group none"
    }
  }
}
close $file
puts "flat top paths of $level, mode $mode, corner $corner written to $out_dir"
