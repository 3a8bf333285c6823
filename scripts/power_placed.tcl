set level $::env(LEVEL)
set out $::env(OUT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_func.sdc"}]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
set least_annotated 0.90
source flow/settings.tcl
source flow/$level/settings.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach input [list $::env(DEF) $::env(ACTIVITY) $sdc] {
  if {![file readable $input]} {
    fail "no file $input"
  }
}

# VIEWS
# The layout goes in as DEF, which OpenROAD reads where it cannot read the
# layout tool's database. The cells take the flow platform's typical
# Liberty, as the sign-off's power run does.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $block_lefs {
  read_lef $lef
}
read_liberty $cell_lib_dir/sg13g2_stdcell_$corner_suffix(typ).lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_$sram_corner_suffix(typ).lib
foreach lib $block_libs(typ) {
  read_liberty $lib
}
read_def $::env(DEF)

# CONSTRAINTS
# Mode func, with the tree built, so the clocks are propagated.
read_sdc $sdc
set_propagated_clock [all_clocks]

# WIRES
# Placement's estimate with the platform's wire figures, which the flow's
# own timing takes before extraction.
source $rc_script
estimate_parasitics -placement

# ACTIVITY
# Each pin takes its toggle rate and duty from the workload's table as a
# user activity. The timer's own SAIF reader was not used, because the
# timer puts the clock's activity on every pin of a clock network over
# anything the file says, which would hide a gated clock.
set source [open $::env(ACTIVITY)]
set header [gets $source]
while {[gets $source line] >= 0} {
  lassign [split $line \t] name density duty
  set rates($name) [list $density $duty]
}
close $source
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists rates($name)] && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$rates($name)
  }
}

# Pins count as the sign-off counts them: every signal pin of a cell with a
# Liberty view that sits on a net. A pin that the table leaves out takes a
# default activity, which is no estimate, so too few fail the run.
set pins 0
set annotated 0
set left_out [open [file dirname $out]/unannotated.txt w]
foreach instance [get_cells -hierarchical *] {
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set name [get_full_name $pin]
    if {[info exists rates($name)]} {
      sta::set_power_pin_activity $pin {*}$rates($name)
      incr annotated
    } else {
      puts $left_out $name
    }
  }
}
close $left_out
if {$pins == 0} {
  fail "no cell pins in $::env(DEF)"
}
set share [expr {double($annotated) / $pins}]
puts [format "annotated %d of %d pins (%.2f%%), %s" $annotated $pins [expr {100 * $share}] $header]
if {$share < $least_annotated} {
  fail [format "%s annotates %.2f%% of %d pins, under %.0f%%" \
    $::env(ACTIVITY) [expr {100 * $share}] $pins [expr {100 * $least_annotated}]]
}

# POWER
report_power
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 4 * [llength $groups]} {
  fail "the power report has [llength $figures] figures, not [expr {4 * [llength $groups]}]"
}
set file [open $out w]
puts $file [format "scope %s" [lindex $header end]]
puts $file [format "annotated %d %d" $annotated $pins]
foreach group $groups {
  lassign [lrange $figures 0 3] internal switching leakage total
  set figures [lrange $figures 4 end]
  puts $file [format "%s %.6f %.6f %.6f %.6f" $group [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
    [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}

# HARDENED BLOCKS
# Each block instance is listed with the power that its Liberty view gives
# it here, so that the top's figure can take the block's own estimate
# instead.
foreach instance [get_cells -hierarchical *] {
  set master [get_property $instance ref_name]
  if {[string match sg13g2_* $master] || $master eq $sram_master} {
    continue
  }
  if {$master ni $blocks} {
    fail "[get_full_name $instance] is a $master, which is neither a kit cell nor a block with an estimate of its own"
  }
  lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage total
  puts $file [format "block %s %s %.6f %.6f %.6f %.6f" [get_full_name $instance] $master \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
close $file
