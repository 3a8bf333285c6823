set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The level's SRAM master is the 512x32 unless SRAM_MASTER names another.
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} {
  set sram_master $::env(SRAM_MASTER)
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
puts "read back: [llength [all_clocks]] clocks on [llength [get_ports *]] ports"
