source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(DATABASE)
puts "[llength [[ord::get_db_block] getInsts]] instances of [[ord::get_db_block] getName] written to $::env(DATABASE)"
