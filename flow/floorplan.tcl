# Floorplan: outline, the block's macros and pin sides, pins and taps

source [file join [file dirname [info script]] common.tcl]
read_design
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $setup(site)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# area of a cell, with the scan twin in place of a plain flop
proc placed_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    return [master_area [$::db findMaster SDFHx$drive$flavour]]
  }
  master_area $master
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set area [placed_area $inst]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set rows [expr {int(round(sqrt($core_area / $floorplan(aspect)) / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
if {[info exists floorplan(frozen_rows)]} {
  set rows $floorplan(frozen_rows)
  set sites $floorplan(frozen_sites)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# margins between die and core: one on every side, or floorplan(margins) west, south, east, north
if {[info exists floorplan(margins)]} {
  lassign $floorplan(margins) core_x core_y margin_east margin_north
  set die_width [expr {$core_x + $core_width + $margin_east}]
  set die_height [expr {$core_y + $core_height + $margin_north}]
} else {
  set space $floorplan(core_space)
  set core_x $space
  set core_y $space
  set die_width [expr {$core_width + 2 * $space}]
  set die_height [expr {$core_height + 2 * $space}]
}
initialize_floorplan -site $setup(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $setup(tracks)
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height]

# snap to the rows of the core
proc snap_x {x} {
  set step $::site_width
  expr {$::core_x + round(($x - $::core_x) / $step) * $step}
}
proc snap_y {y} {
  set step $::row_height
  expr {$::core_y + round(($y - $::core_y) / $step) * $step}
}

# the block's macros and pin sides
source [file join $block_dir floorplan.tcl]

# pins
place_pins -hor_layers $setup(pin_layer_horizontal) -ver_layers $setup(pin_layer_vertical) \
  -min_distance $pins(min_distance) -min_distance_in_tracks

# taps
tapcell -distance $taps(distance) -tapcell_master [lindex $setup(tap_cell) 0] \
  -endcap_master [lindex $setup(tap_cell) 0] -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

save_stage 1_floorplan
