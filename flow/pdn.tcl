# Power grid: M1/M2 rails, M5/M6/M7 straps, M8/M9 mesh unless the block ends at M7, M5 over every SRAM

source [file join [file dirname [info script]] common.tcl]
read_stage 2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core
# The M2 rails double the M1 ones, as the kit's own grid does, so that the straps land on
# them with ordinary via arrays.
# A hardened block stops at M7 (grid(top_layer)), whose straps are then its supply pins, and
# the level above brings its own M8 mesh down onto them.
set top_layer [expr {[info exists grid(top_layer)] ? $grid(top_layer) : "M9"}]
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -pitch $grid(m6_pitch) -offset $grid(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -pitch $grid(m7_pitch) -offset $grid(m7_offset)
if {$top_layer eq "M9"} {
  add_pdn_stripe -grid core -layer M8 -width $grid(m8_width) -pitch $grid(m8_pitch) -offset [expr {$grid(m8_pitch) / 2}]
  add_pdn_stripe -grid core -layer M9 -width $grid(m9_width) -pitch $grid(m9_pitch) -offset [expr {$grid(m9_pitch) / 2}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 run parallel, so every level of the stack is connected in turn. The V6 and V7
# arrays get a 78 nm cut pitch because pdngen's default spacing (34 nm) breaks the deck's 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
if {$top_layer eq "M9"} {
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $grid(m7_m8_cut_pitch)
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid(m8_m9_cut_pitch)
}

# SRAMs: M5 straps cross their M4 supply pins
# The grid's halo is half the placement halo, so that the core straps still reach the first
# rail beside a macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $grid(sram_halo)
add_pdn_stripe -grid sram -layer M5 -width $grid(m5_width) -pitch $grid(sram_m5_pitch) -offset [expr {$grid(sram_m5_pitch) / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# the block's own macro grids, where it has them
set block_grid [file join $block_dir grid.tcl]
if {[file exists $block_grid]} {
  source $block_grid
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
