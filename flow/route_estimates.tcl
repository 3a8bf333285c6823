# GLOBAL ROUTE ESTIMATES
# A level that sets route_estimate_rules takes the global route's
# estimates from the extraction rules, with the cuts of the extraction,
# and gives each corner a copy with its capacitance scaled as the
# extraction's copies are. With the platform's layer values the 2.0 top's
# clock nets came out 26% heavier than extracted and its signal nets 9%
# lighter, so the cclk tree read 0.5 to 0.8 ns late against the other
# trees. Otherwise the estimates keep the platform's layer values.
proc route_estimates {} {
  global route_estimate_rules build_dir corners capacitance_scale
  if {![info exists route_estimate_rules] || !$route_estimate_rules} {
    estimate_parasitics -global_routing
    return
  }
  if {![file exists tools/estimate_rules.tcl]} {
    error "route_estimate_rules is set, but tools/estimate_rules.tcl is missing"
  }
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  source tools/estimate_rules.tcl

  # The rules give every scene the same wires, so the first corner's file
  # serves all of them.
  set base $build_dir/route_estimates
  foreach name [glob -nocomplain ${base}_*.spef] {
    file delete $name
  }
  estimate_parasitics -global_routing -spef_file $base.spef
  set file [open ${base}_[lindex $corners 0].spef]
  set text [read $file]
  close $file
  foreach name [glob ${base}_*.spef] {
    file delete $name
  }
  foreach corner $corners {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [format %g $capacitance_scale($corner)] PF" corner_text] != 1} {
      error "no capacitance unit line of 1 PF in the estimates"
    }
    set file [open ${base}_$corner.spef w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner ${base}_$corner.spef
  }
}
