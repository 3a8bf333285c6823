set flow_dir [file normalize [file dirname [info script]]]
set level $::env(LEVEL)
set build_dir [file normalize build/$level]
source $flow_dir/settings.tcl
source $flow_dir/$level/settings.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# PHYSICAL VIEWS
# The routed DEF is read, because OpenROAD can't read the router's database.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $block_lefs {
  read_lef $lef
}
read_def $build_dir/final.def

# EXTRACTION
# The kit's rules and the cut resistances are those of the sign-off, and
# the cuts are set whatever the technology file gives.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef

# CORNER COPIES
# The sign-off extracts once and scales capacitance by corner through the
# unit line of the SPEF (maximum RC at the slow corner, minimum at the fast
# one), so each corner gets a copy with its own unit.
set file [open $build_dir/final.spef]
set text [read $file]
close $file
foreach corner [lsort [array names capacitance_scale]] {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [format %g $capacitance_scale($corner)] PF" corner_text]
  if {$scaled != 1} {
    error "no capacitance unit line of 1 PF in $build_dir/final.spef"
  }
  set file [open $build_dir/final_$corner.spef w]
  puts -nonewline $file $corner_text
  close $file
  puts "wrote $build_dir/final_$corner.spef with capacitance unit [format %g $capacitance_scale($corner)] pF"
}
