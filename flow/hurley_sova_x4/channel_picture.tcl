# Congestion map of the channel study's global route

source [file join $::env(SETUP_DIR) setup.tcl]
source [file join $::env(BLOCK_DIR) settings.tcl]
foreach lef [concat $setup(tech_lef) $setup(cell_lefs) $setup(macro_lefs)] {
  read_lef $lef
}
read_def $::env(DEF)
set_routing_layers -signal [join $setup(router_layers) -] -clock [join $setup(clock_layers) -]
set_global_routing_layer_adjustment [join $setup(router_layers) -] $route(adjustment)
global_route -allow_congestion

# The grid is taken out of this session's copy, so that only the signal routes show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width $::env(IMAGE_WIDTH) -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Layers/M7 false} $::env(IMAGE)
