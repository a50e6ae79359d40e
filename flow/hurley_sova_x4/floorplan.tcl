# Lanes, hub macros, channel guidance and pin sides of hurley_sova_x4

# macros by kind
set lanes {}
set banks {}
set table ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane(master)} {
    if {![regexp $floorplan(lane_pattern) [$inst getName] -> index]} {
      error "floorplan: lane [$inst getName] has no index"
    }
    lappend lanes [list $index $inst]
  } elseif {$master eq $floorplan(bank_master)} {
    lappend banks $inst
  } elseif {$master eq $floorplan(table_master)} {
    set table $inst
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 4 || [llength $banks] != 8 || $table eq ""} {
  error "floorplan: [llength $lanes] lanes, [llength $banks] reference banks and table '$table'"
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# lane columns
# The lanes stand on the core's south edge, and the channel takes the rows above them over the
# whole strip.
lassign [master_size [lindex $lanes 0 1]] lane_width lane_height
set lane_rows [expr {int(ceil($lane_height / $row_height - 0.001))}]
set channel_bottom [expr {$space + $lane_rows * $row_height}]
set channel_rows [expr {$floorplan(frozen_rows) - $lane_rows}]
if {$channel_rows < $floorplan(channel_rows)} {
  error "floorplan: lanes of $lane_rows rows leave $channel_rows rows for the channel"
}
set step $floorplan(lane_step)
set core_right [expr {$space + $core_width}]
set lane_x(0) [expr {ceil(($space + $floorplan(west_column)) / $step) * $step}]
set lane_x(1) [expr {ceil(($lane_x(0) + $lane_width + $floorplan(lane_gap)) / $step) * $step}]
set lane_x(3) [expr {floor(($core_right - $lane_width) / $step) * $step}]
set lane_x(2) [expr {floor(($lane_x(3) - $lane_width - $floorplan(lane_gap)) / $step) * $step}]
foreach entry $lanes {
  lassign $entry index inst
  set orientation [expr {$index in $floorplan(mirrored_lanes) ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $lane_x($index) $space] -orientation $orientation -exact
  puts [format "floorplan: lane %d (%s) from %.3f to %.3f um" $index $orientation $lane_x($index) \
    [expr {$lane_x($index) + $lane_width}]]
}

# hub
set hub_left [expr {$lane_x(1) + $lane_width}]
set hub_right $lane_x(2)
set hub_width [expr {$hub_right - $hub_left}]
puts [format "floorplan: hub from %.3f to %.3f um (%.3f um), channel of %d rows from %.3f um" $hub_left \
  $hub_right $hub_width $channel_rows $channel_bottom]

# reference banks in two 2x2 groups, pins facing the group's own channel, table between them
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $table] table_width table_height
set group_width [expr {2 * $bank_width + $floorplan(channel)}]

proc place_group {group x} {
  set step $::floorplan(macro_step)
  set low $::space
  set high [expr {$::space + ceil(($::bank_height + $::floorplan(stack_gap)) / $step) * $step}]
  set east [expr {$x + $::bank_width + $::floorplan(channel)}]
  set spots [list [list $x $low MY] [list $east $low R0] [list $x $high MY] [list $east $high R0]]
  foreach inst $group spot $spots {
    lassign $spot bank_x bank_y orientation
    place_macro -macro_name [$inst getName] -location [list [snap_x $bank_x] [snap_y $bank_y]] \
      -orientation $orientation -exact
  }
}

set banks [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $banks]
set gap [expr {($hub_width - 2 * $group_width - $table_width) / 4}]
set group_a [expr {$hub_left + $gap}]
set table_x [expr {$group_a + $group_width + $gap}]
set group_b [expr {$table_x + $table_width + $gap}]
place_group [lrange $banks 0 3] $group_a
place_group [lrange $banks 4 7] $group_b
place_macro -macro_name [$table getName] -location [list [snap_x $table_x] [snap_y $space]] -orientation R0 -exact

# Channel over the outer lanes
# The channel over lanes 0 and 3 beyond their pin fields is kept for wires. Soft blockages there
# keep logic off the west pins' way into the channel, and still let repair put buffers on the
# long nets. The outer lanes' feed and result stages need no region: timing-driven placement puts
# them in the channel between each lane's pins and the hub. Fences there piled the registers at
# their edges and crowded the routes.
set pin_field 16.0
set pin_reach 10.0
set spans [list $lane_x(0) [expr {$lane_x(0) + $lane_width - $pin_field - $pin_reach}] \
  [expr {$lane_x(3) + $pin_field + $pin_reach}] [expr {$lane_x(3) + $lane_width}]]
foreach {x1 x2} $spans {
  set blockage [odb::dbBlockage_create $block [expr {int($x1 * $dbu)}] [expr {int($channel_bottom * $dbu)}] \
    [expr {int($x2 * $dbu)}] [expr {int(($space + $core_height) * $dbu)}]]
  $blockage setSoft
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc register_region {name x1 y1 x2 y2 members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int($x1 * $::dbu)}] [expr {int($y1 * $::dbu)}] \
    [expr {int($x2 * $::dbu)}] [expr {int($y2 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %s from (%.1f, %.1f) to (%.1f, %.1f) um holds %d registers" $name $x1 $y1 $x2 $y2 [llength $members]]
}

# AXI slave and register file
# They sit above the table, which reads the register file's 512-bit staging buffer, so that
# only the AXI port nets run in the channel. Their registers are those clocked from aclk.
proc clock_registers {port} {
  set registers {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend registers $inst
      } elseif {[regexp {^(ICG|BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}
set axi_reach 20.0
set table_top [expr {$space + $table_height}]
set axi_registers {}
set axi_synchronizer {}
foreach register [clock_registers aclk] {
  if {[regexp $floorplan(axi_synchronizer) [$register getName]]} {
    lappend axi_synchronizer $register
  } else {
    lappend axi_registers $register
  }
}
register_region axi_slave [expr {$table_x - $axi_reach}] [expr {$table_top + $floorplan(halo)}] \
  [expr {$table_x + $table_width + $axi_reach}] $channel_bottom $axi_registers

# The AXI reset's first stages stay in the west column by aresetn, whose path to them has the
# asynchronous reset's budget of one core period from the port.
register_region axi_reset $space $space $lane_x(0) [expr {$space + $core_height}] $axi_synchronizer

# pin sides: north and south over the hub, the west pins along the whole west edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set hub_from [format %.3f [expr {$hub_left + $floorplan(halo)}]]
set hub_to [format %.3f [expr {$hub_right - $floorplan(halo)}]]
set_io_pin_constraint -pin_names [port_names $pins(north)] -region top:$hub_from-$hub_to
set_io_pin_constraint -pin_names [port_names $pins(south)] -region bottom:$hub_from-$hub_to
# The west pins fill the whole edge at pins(min_distance) tracks apiece. The lanes' scan ports
# have the longest way, to lanes 2 and 3, so they take the band next to the channel, the AXI
# ports the band below it, and the top's own scan ports and the controls the bottom.
set lane_scan {}
set axi {}
set controls {}
foreach name [port_names $pins(west)] {
  if {[string match scan_* $name] && [regexp {\[([0-9]+)\]$} $name -> index] && $index >= $scan(chains)} {
    lappend lane_scan $name
  } elseif {[string match s_axi_* $name]} {
    lappend axi $name
  } else {
    lappend controls $name
  }
}
set die_height [expr {$core_height + 2 * $space}]
set per_pin [expr {$die_height / ([llength $lane_scan] + [llength $axi] + [llength $controls])}]
set top_edge $die_height
foreach band [list $lane_scan $axi $controls] {
  set bottom_edge [expr {max(0.0, $top_edge - [llength $band] * $per_pin)}]
  set_io_pin_constraint -pin_names $band -region [format "left:%.3f-%.3f" $bottom_edge $top_edge]
  set top_edge $bottom_edge
}
