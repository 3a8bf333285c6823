source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef

# A level with another SRAM names its LEF view (SRAM_LEF), or the 512x32's
# is read.
if {[info exists ::env(SRAM_LEF)]} {
  set sram_lef $::env(SRAM_LEF)
}
read_lef $sram_lef
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps hide the cells, so only the layer outlines of the grid show.
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
