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

# PLACEMENT DENSITY
# Share of each 20 um bin taken by cells, over the area given in um.
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
save_image -width $::env(WIDTH) -area $::env(AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE)
gui::dump_heatmap Placement $::env(TABLE)
