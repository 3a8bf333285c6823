set from 1_floorplan
source [file join [file dirname [info script]] open.tcl]

# SWAP FLOPS FOR SCAN FLOPS
# Done by database edits before the power grid: the scan insertion
# command of the placer crashes on this kit once a grid exists.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] eq "CORE" && [$master findMTerm GCLK] eq "NULL"} {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }
  # The scan twin has two more pins, so the flop is made anew under its
  # own name and takes over the old connections.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr swapped
}
puts "scan flops swapped: $swapped"
foreach name $missing {
  puts "sequential cell without a scan twin: $name"
}

write_db $build_dir/2_scan.odb
