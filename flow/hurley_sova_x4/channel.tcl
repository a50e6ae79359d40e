# Channel study: global route of the placed top level, and the channel's load over each lane
# The lanes are blocks whose abstract blocks M1 to M7, so every top-level net between the west
# edge, the lanes' pins and the hub runs in the channel above them.

source [file join [file dirname [info script]] .. common.tcl]
read_stage 4_place
set_routing_layers -signal [join $setup(router_layers) -] -clock [join $setup(clock_layers) -]
set_global_routing_layer_adjustment [join $setup(router_layers) -] $route(adjustment)
global_route -allow_congestion -congestion_report_file [file join $report_dir channel_congestion.rpt] -verbose
set guide_file [file join $flow_dir channel.guide]
write_guides $guide_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The channel runs from the lanes' top edge to the die's north edge.
set channel_bottom 0
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane(master)} continue
  set box [$inst getBBox]
  set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  regexp $floorplan(lane_pattern) [$inst getName] -> index
  lappend lanes [list $index [$box xMin] [$box xMax] $inst]
}
set channel_top [$die yMax]
set lanes [lsort -integer -index 0 $lanes]

# guides by net and layer
set guides [dict create]
set in [open $guide_file]
set net ""
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "(" || $line eq ""} continue
  if {$line eq ")"} {
    set net ""
    continue
  }
  if {$net eq ""} {
    set net $line
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  dict lappend guides $net [list $x1 $y1 $x2 $y2 $layer]
}
close $in

# horizontal tracks of a layer between two heights, less those under the grid's wires
proc free_tracks {layer_name low high} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set tracks 0
  set blocked 0
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set shapes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
          lappend shapes [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach y [$grid getGridY] {
    if {$y < $low || $y > $high} continue
    incr tracks
    foreach shape $shapes {
      lassign $shape bottom top
      if {$y + $half > $bottom && $y - $half < $top} {
        incr blocked
        break
      }
    }
  }
  list $tracks $blocked
}

# nets by kind, from the ports, lane pins and stage registers that they reach through buffers
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc net_ends {net} {
  set ends {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        lappend ends [list pin $iterm]
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $ends
}

# The outer lanes' feed and result stages, found from each lane's pins through logic of small
# fan-out: the registers one and two stages from them count with the lane's ports.
proc registers_beyond {inst direction} {
  set found {}
  set seen [dict create]
  set front [list $inst]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] != ($direction eq "back")} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] != ($direction eq "back")} continue
          set cell [$other getInst]
          if {[dict exists $seen [$cell getName]] || [[$cell getMaster] isBlock]} continue
          dict set seen [$cell getName] 1
          if {[regexp {^(DFF|SDF)} [[$cell getMaster] getName]]} {
            lappend found $cell
          } else {
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set stage_lane [dict create]
foreach entry $lanes {
  set index [lindex $entry 0]
  set inst [lindex $entry 3]
  foreach direction {back forward} {
    foreach first [registers_beyond $inst $direction] {
      dict set stage_lane [$first getName] $index
      foreach second [registers_beyond $first $direction] {
        if {![dict exists $stage_lane [$second getName]]} {
          dict set stage_lane [$second getName] $index
        }
      }
    }
  }
}

proc net_kind {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    return other
  }
  if {[$net getSigType] eq "CLOCK"} {
    return "clock, reset, test"
  }
  set ends [net_ends $net]
  foreach end $ends {
    lassign $end type value
    if {$type ne "port"} continue
    foreach {pattern kind} {s_axi_* axi aclk axi aresetn axi scan_en "clock, reset, test" scan_* scan \
        test_mode "clock, reset, test" clk "clock, reset, test" rst_n "clock, reset, test"} {
      if {[string match $pattern $value]} {
        return $kind
      }
    }
  }
  foreach end $ends {
    lassign $end type iterm
    if {$type ne "pin"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] eq $::lane(master)} {
      regexp $::floorplan(lane_pattern) [$inst getName] -> index
      if {[string match scan_* $pin]} {
        return scan
      }
      if {$pin in {clk rst_n scan_en}} {
        return "clock, reset, test"
      }
      return "lane $index ports"
    }
    if {[dict exists $::stage_lane [$inst getName]]} {
      return "lane [dict get $::stage_lane [$inst getName]] ports"
    }
  }
  return "hub and other"
}

# load over the middle of each lane
set report [open [file join $report_dir channel_usage.txt] w]
puts $report [format "channel from %.3f to %.3f um (%.2f um), adjustment %.2f" [expr {double($channel_bottom) / $dbu}] \
  [expr {double($channel_top) / $dbu}] [expr {double($channel_top - $channel_bottom) / $dbu}] $route(adjustment)]
set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  set name [$layer getName]
  if {[lsearch -exact {M2 M4 M6} $name] < 0} continue
  lappend horizontal $name
}
foreach entry $lanes {
  lassign $entry index x_min x_max
  set x [expr {($x_min + $x_max) / 2}]
  set crossing [dict create]
  set kinds [dict create]
  dict for {net boxes} $guides {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 layer
      if {$x1 < $x && $x2 > $x && $y2 > $channel_bottom && $y1 < $channel_top} {
        dict set crossing $net $layer 1
      }
    }
  }
  dict for {net layers} $crossing {
    dict incr kinds [net_kind $net]
  }
  puts $report ""
  puts $report [format "over lane %d (x = %.3f um): %d nets" $index [expr {double($x) / $dbu}] [dict size $crossing]]
  dict for {kind count} $kinds {
    puts $report [format "  %-16s %4d" $kind $count]
  }
  set total_capacity 0.0
  foreach name $horizontal {
    set used 0
    dict for {net layers} $crossing {
      if {[dict exists $layers $name]} {
        incr used
      }
    }
    lassign [free_tracks $name $channel_bottom $channel_top] tracks blocked
    set capacity [expr {($tracks - $blocked) * (1 - $route(adjustment))}]
    set total_capacity [expr {$total_capacity + $capacity}]
    puts $report [format "  %-3s %4d nets on %3d tracks (%3d under the grid, %5.1f usable): %5.1f%%" $name $used \
      $tracks $blocked $capacity [expr {100.0 * $used / $capacity}]]
  }
  puts $report [format "  all %4d nets on %5.1f usable tracks: %5.1f%%" [dict size $crossing] $total_capacity \
    [expr {100.0 * [dict size $crossing] / $total_capacity}]]
}
close $report
exec cat [file join $report_dir channel_usage.txt] >@ stdout
