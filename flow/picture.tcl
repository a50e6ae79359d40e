# Picture of a layout from its DEF

source [file join $::env(SETUP_DIR) setup.tcl]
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
save_image -width 3000 $::env(IMAGE)
