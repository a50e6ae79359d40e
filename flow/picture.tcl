# Picture of a layout from its DEF

source [file join $::env(SETUP_DIR) setup.tcl]
# A block's settings can add the abstracts of its hardened partitions to the macros.
if {[info exists ::env(BLOCK_DIR)]} {
  source [file join $::env(BLOCK_DIR) settings.tcl]
}
foreach lef [concat $setup(tech_lef) $setup(cell_lefs) $setup(macro_lefs)] {
  read_lef $lef
}
read_def $::env(DEF)

# Outside the GUI save_image draws every layer, so the grid is taken out of this session's copy
# to leave the cells in view.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 3000}]
save_image -width $width $::env(IMAGE)
