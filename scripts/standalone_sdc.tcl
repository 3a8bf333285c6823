set level $::env(LEVEL)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set build_dir $::env(BUILD)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# The level's SRAM master is the 512x32 unless SRAM_MASTER names another.
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} {
  set sram_master $::env(SRAM_MASTER)
}

# CORNER
# One corner a session, as the sign-off reads the constraints, because a
# budget may count from the mean clock arrival of its corner. The slice is
# timed at the top by its Liberty view, as in the sign-off.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_[dict get $sram_suffix $corner].lib
foreach lib $::env(BLOCK_LIBS) {
  read_liberty [string map [list CORNER $corner] $lib]
}

# ROUTED NETLIST
read_verilog $build_dir/final.v
link_design $design
read_spef $build_dir/final_$corner.spef

# CONSTRAINTS
# The port budgets follow the built tree, as the sign-off times them.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 -no_timestamp $out

# The driving cell is written with the name of its Liberty library, which
# is dropped so that any library of the corner serves.
set file [open $out]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $out w]
puts -nonewline $file $text
close $file
puts "constraints of $level in mode $mode at the $corner corner written to $out"
