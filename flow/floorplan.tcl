# Floorplan: outline, macros, pins and taps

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

# area by region, with scan flops in place of plain ones
# Synthesis names only registers and macros by their hierarchy, so the unnamed logic is
# shared out in proportion to the named area of each region.
foreach region $floorplan(regions) {
  set region_area($region) 0.0
  set macros($region) {}
}
set cell_area 0.0
set macro_area 0.0
set unnamed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set area [master_area [$db findMaster SDFHx$drive$flavour]]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match _* [$inst getName]]} {
    set unnamed_area [expr {$unnamed_area + $area}]
    continue
  }
  set region hub
  if {[regexp $floorplan(lane_pattern) [$inst getName] -> lane]} {
    set region lane$lane
  }
  if {![info exists region_area($region)]} {
    error "floorplan: $region of [$inst getName] has no place in the strip"
  }
  if {[$master isBlock]} {
    lappend macros($region) $inst
  } else {
    set named_area($region) [expr {[info exists named_area($region)] ? $named_area($region) + $area : $area}]
  }
  set region_area($region) [expr {$region_area($region) + $area}]
}
set named_total 0.0
foreach region [array names named_area] {
  set named_total [expr {$named_total + $named_area($region)}]
}
foreach region [array names named_area] {
  set region_area($region) [expr {$region_area($region) + $unnamed_area * $named_area($region) / $named_total}]
}
set regions {}
foreach region $floorplan(regions) {
  if {$region_area($region) > 0} {
    lappend regions $region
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
set space $floorplan(core_space)
initialize_floorplan -site $setup(site) \
  -die_area [list 0 0 [expr {$core_width + 2 * $space}] [expr {$core_height + 2 * $space}]] \
  -core_area [list $space $space [expr {$space + $core_width}] [expr {$space + $core_height}]]
source $setup(tracks)
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height]

# snap to the rows of the core
proc snap_x {x} {
  set step $::site_width
  expr {$::space + round(($x - $::space) / $step) * $step}
}
proc snap_y {y} {
  set step $::row_height
  expr {$::space + round(($y - $::space) / $step) * $step}
}

# macro sizes
set bank_master [[lindex $macros(lane0) 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set halo $floorplan(halo)
set group_width [expr {2 * $bank_width + $floorplan(channel)}]
set table_width 0.0
foreach inst $macros(hub) {
  if {[[$inst getMaster] getName] eq $floorplan(table_master)} {
    set table $inst
    set table_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  }
}

# region widths from area, at least the macros and their halos
foreach region $regions {
  if {$region eq "hub"} {
    set least($region) [expr {2 * $group_width + $table_width + 6 * $halo}]
  } else {
    set least($region) [expr {$group_width + 2 * $halo}]
  }
  set width($region) [expr {$core_width * $region_area($region) / ($cell_area + $macro_area)}]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set fixed 0.0
  set free_area 0.0
  foreach region $regions {
    if {$width($region) <= $least($region)} {
      set width($region) $least($region)
      set fixed [expr {$fixed + $width($region)}]
    } else {
      set free_area [expr {$free_area + $region_area($region)}]
    }
  }
  foreach region $regions {
    if {$width($region) > $least($region)} {
      set width($region) [expr {($core_width - $fixed) * $region_area($region) / $free_area}]
    }
  }
}
set x $space
foreach region $regions {
  set left($region) $x
  set x [expr {$x + $width($region)}]
  puts [format "floorplan: %-5s from %6.1f to %6.1f um" $region $left($region) $x]
}

# one 2x2 group of banks, pins facing the channel
proc place_group {banks x} {
  set step $::floorplan(macro_step)
  set low $::space
  set high [expr {$::space + ceil(($::bank_height + $::floorplan(stack_gap)) / $step) * $step}]
  set east [expr {$x + $::bank_width + $::floorplan(channel)}]
  set spots [list [list $x $low MY] [list $east $low R0] [list $x $high MY] [list $east $high R0]]
  foreach inst $banks spot $spots {
    lassign $spot bank_x bank_y orientation
    place_macro -macro_name [$inst getName] -location [list [snap_x $bank_x] [snap_y $bank_y]] \
      -orientation $orientation -exact
  }
}

proc by_name {insts} {
  set names {}
  foreach inst $insts {
    lappend names [list [$inst getName] $inst]
  }
  lmap pair [lsort -dictionary -index 0 $names] { lindex $pair 1 }
}

# lanes
foreach region $regions {
  if {$region eq "hub"} continue
  set banks [by_name $macros($region)]
  if {[llength $banks] != 4} {
    error "floorplan: $region has [llength $banks] banks"
  }
  set center [expr {$left($region) + $width($region) / 2}]
  place_group $banks [expr {$center - $group_width / 2}]
}

# hub: two reference groups with the table between them
set references [by_name [lsearch -all -inline -not -exact $macros(hub) $table]]
if {[llength $references] != 8} {
  error "floorplan: the hub has [llength $references] reference banks"
}
set gap [expr {($width(hub) - 2 * $group_width - $table_width) / 4}]
set group_a [expr {$left(hub) + $gap}]
set table_x [expr {$group_a + $group_width + $gap}]
set group_b [expr {$table_x + $table_width + $gap}]
place_group [lrange $references 0 3] $group_a
place_group [lrange $references 4 7] $group_b
place_macro -macro_name [$table getName] -location [list [snap_x $table_x] [snap_y $space]] -orientation R0 -exact

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set hub_from [format %.3f [expr {$left(hub) + $halo}]]
set hub_to [format %.3f [expr {$left(hub) + $width(hub) - $halo}]]
set_io_pin_constraint -pin_names [port_names $pins(north)] -region top:$hub_from-$hub_to
set_io_pin_constraint -pin_names [port_names $pins(south)] -region bottom:$hub_from-$hub_to
set_io_pin_constraint -pin_names [port_names $pins(west)] -region left:*
place_pins -hor_layers $setup(pin_layer_horizontal) -ver_layers $setup(pin_layer_vertical) \
  -min_distance $pins(min_distance) -min_distance_in_tracks

# taps
tapcell -distance $taps(distance) -tapcell_master [lindex $setup(tap_cell) 0] \
  -endcap_master [lindex $setup(tap_cell) 0] -halo_width_x $halo -halo_width_y $halo

save_stage 1_floorplan
