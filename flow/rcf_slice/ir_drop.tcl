set from 9_detail_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. open.tcl]
set report_dir $build_dir/reports

# ACTIVITY
# No workload is read here: every input and register output toggles at
# 0.2 of the cclk rate, and the clocks at their own rate.
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
report_power > $report_dir/ir_power.rpt

# DROP
# The slice is fed through its TopMetal1 straps, which are its supply pins.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
set file [open $report_dir/ir_drop.rpt w]
foreach net {VDD VSS} {
  with_output_to_variable text [list analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file $report_dir/ir_$net.csv]
  puts $file $text
}
close $file
