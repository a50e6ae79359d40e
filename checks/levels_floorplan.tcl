# A routed level of the four-lane derivative against its floorplan and scan targets (openroad -exit)

set failures 0

proc verdict {name ok detail} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts [expr {$::failures ? "levels floorplan $::level: $::failures failed" : "levels floorplan $::level: all passed"}]
  exit [expr {$::failures ? 1 : 0}]
}

set level $::env(LEVEL)
set inputs [list SETUP_DIR [file join $::env(SETUP_DIR) setup.tcl] DEF $::env(DEF) SETTINGS $::env(SETTINGS)]
if {$level eq "top"} {
  lappend inputs LANE_LEF $::env(LANE_LEF) LANE_DEF $::env(LANE_DEF)
} elseif {$level ne "lane"} {
  verdict inputs 0 "LEVEL is $level, not lane or top"
  finish
}
foreach {name path} $inputs {
  if {![file isfile $path]} {
    verdict inputs 0 "missing $name ($path)"
    finish
  }
}
source [file join $::env(SETUP_DIR) setup.tcl]
source $::env(SETTINGS)
foreach key {utilization halo channel} {
  if {![info exists floorplan($key)]} {
    verdict inputs 0 "no floorplan($key) in $::env(SETTINGS)"
    finish
  }
}
set lefs [concat $setup(tech_lef) $setup(cell_lefs) $setup(macro_lefs)]
if {$level eq "top"} {
  lappend lefs $::env(LANE_LEF)
}
foreach lef [lsort -unique $lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box {object} {
  set rect [$object getBBox]
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

proc is_port {object} {
  string match *dbBTerm* $object
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# cell area of a DEF's components, without fill, and its core area
proc used_area {} {
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $used
}

# cells
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set srams {}
set lanes {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$master getName] eq "sova_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } else {
    lappend cells [box $inst]
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  }
}

# Utilization counts every cell of both levels: at the top, each lane stands for the cells and
# banks of the lane's own layout.
set used [used_area]
if {$level eq "top"} {
  set lane_area 0.0
  foreach inst $lanes {
    set lane_area [expr {$lane_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set lane_used 0.0
  set def [open $::env(LANE_DEF)]
  set in_components 0
  while {[gets $def line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        verdict inputs 0 "the lane's layout places $name, which no LEF gives"
        finish
      }
      if {![$master isFiller]} {
        set lane_used [expr {$lane_used + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $def
  set used [expr {$used - $lane_area + [llength $lanes] * $lane_used}]
}
set utilization [expr {$used / $core_area}]
set target $floorplan(utilization)
verdict utilization [expr {$utilization >= $target - 0.04 && $utilization <= $target + 0.06}] \
  [format "%.1f%% of the core%s, target %.0f%%" [expr {100 * $utilization}] \
    [expr {$level eq "top" ? " with every lane's own cells and banks" : ""}] [expr {100 * $target}]]

# macros: placed, inside the core, on the grid, apart and clear of cells
set mfg_grid [$tech getManufacturingGrid]
set halo [expr {round($floorplan(halo) * $dbu)}]
set faults {}
foreach inst [concat $srams $lanes] {
  lassign [box $inst] xl yl xh yh
  lassign $core_box cxl cyl cxh cyh
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend faults "$name unplaced"
  }
  if {$xl < $cxl || $yl < $cyl || $xh > $cxh || $yh > $cyh} {
    lappend faults "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $mfg_grid || $y % $mfg_grid} {
    lappend faults "$name off the manufacturing grid"
  }
  foreach other [concat $srams $lanes] {
    if {$other eq $inst} continue
    lassign [box $other] oxl oyl oxh oyh
    if {$oxl < $xh && $oxh > $xl && $oyl < $yh && $oyh > $yl} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  if {$inst in $lanes} continue
  set near 0
  foreach cell $cells {
    lassign $cell nxl nyl nxh nyh
    if {$nxl < $xh + $halo && $nxh > $xl - $halo && $nyl < $yh + $halo && $nyh > $yl - $halo} {
      incr near
    }
  }
  if {$near} {
    lappend faults "$name has $near cells inside its halo"
  }
}
set expected [expr {$level eq "lane" ? {4 banks} : {9 SRAMs and 4 lanes}}]
if {($level eq "lane" && ([llength $srams] != 4 || [llength $lanes])) || ($level eq "top" && ([llength $srams] != 9 || [llength $lanes] != 4))} {
  lappend faults "[llength $srams] SRAMs and [llength $lanes] lanes, $expected expected"
}
verdict macros [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$expected placed, apart, SRAMs with [format %.1f $floorplan(halo)] um halos"}]

# bank groups: 2x2 on the south edge, pins facing the channel between the columns
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return turned }
  }
}

proc group_faults {group banks} {
  global core_box dbu floorplan
  if {[llength $banks] != 4} {
    return [list "$group has [llength $banks] banks"]
  }
  set xs [lsort -integer -unique [lmap inst $banks { lindex [box $inst] 0 }]]
  if {[llength $xs] != 2} {
    return [list "$group is not two columns"]
  }
  set faults {}
  set bottom [tcl::mathfunc::min {*}[lmap inst $banks { lindex [box $inst] 1 }]]
  if {$bottom - [lindex $core_box 1] > $dbu} {
    lappend faults "$group is [um [expr {$bottom - [lindex $core_box 1]}]] um above the south edge"
  }
  foreach inst $banks {
    set column [expr {[lindex [box $inst] 0] == [lindex $xs 0] ? "east" : "west"}]
    if {[pin_side $inst] ne $column} {
      lappend faults "[$inst getName] ([$inst getOrient]) has its pins away from the channel"
    }
  }
  set west_edge [tcl::mathfunc::max {*}[lmap inst $banks { expr {[lindex [box $inst] 0] == [lindex $xs 0] ? [lindex [box $inst] 2] : 0} }]]
  set channel [um [expr {[lindex $xs 1] - $west_edge}]]
  if {abs($channel - $floorplan(channel)) > 1.0} {
    lappend faults [format "%s channel is %.1f um" $group $channel]
  }
  return $faults
}

set faults {}
if {$level eq "lane"} {
  set faults [group_faults banks $srams]
  set detail "the banks face their channel"
} else {
  set banks {}
  foreach inst $srams {
    if {[[$inst getMaster] getName] eq $floorplan(table_master)} {
      set table $inst
    } else {
      lappend banks [list $inst [lindex [box $inst] 0]]
    }
  }
  set banks [lmap item [lsort -integer -index 1 $banks] { lindex $item 0 }]
  lappend faults {*}[group_faults hub_west [lrange $banks 0 3]] {*}[group_faults hub_east [lrange $banks 4 end]]
  if {![info exists table]} {
    lappend faults "no $floorplan(table_master)"
  } elseif {[pin_side $table] eq "turned"} {
    lappend faults "the table is turned ([$table getOrient])"
  }

  # lanes west to east, 0 and 1 west of the hub, 2 and 3 east of it and mirrored about y
  set hub_left [tcl::mathfunc::min {*}[lmap inst $srams { lindex [box $inst] 0 }]]
  set hub_right [tcl::mathfunc::max {*}[lmap inst $srams { lindex [box $inst] 2 }]]
  set mirrored [expr {[info exists floorplan(mirrored_lanes)] ? $floorplan(mirrored_lanes) : {2 3}}]
  foreach inst $lanes {
    if {![regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane$} [$inst getName] -> index]} {
      lappend faults "lane instance [$inst getName] has no index"
      continue
    }
    lassign [box $inst] xl yl xh yh
    set wanted [expr {$index in $mirrored ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      lappend faults "lane $index is [$inst getOrient], not $wanted"
    }
    if {($index < 2 && $xh > $hub_left) || ($index >= 2 && $xl < $hub_right)} {
      lappend faults "lane $index is on the wrong side of the hub"
    }
    if {$yl - [lindex $core_box 1] > $dbu} {
      lappend faults "lane $index is [um [expr {$yl - [lindex $core_box 1]}]] um above the south edge"
    }
    set lane_box($index) [list $xl $yl $xh $yh]
  }
  # The hub's pins lie between lanes 1 and 2.
  if {[info exists lane_box(1)] && [info exists lane_box(2)]} {
    set hub_left [lindex $lane_box(1) 2]
    set hub_right [lindex $lane_box(2) 0]
  }
  set order [lmap item [lsort -integer -index 1 [lmap inst $lanes { list [$inst getName] [lindex [box $inst] 0] }]] { lindex $item 0 }]
  if {[llength $order] == 4 && ![string match "g_lane*0*g_lane*1*g_lane*2*g_lane*3*" [join $order " "]]} {
    lappend faults "lanes run $order from west to east"
  }
  set detail "hub groups face their channels, table upright, lanes 0 and 1 R0 west and 2 and 3 MY east of the hub"
}
verdict orientation [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : $detail}]

# top level: a channel along the north edge over every lane, filled with top-level rows but for
# the lanes' halo
if {$level eq "top"} {
  set faults {}
  set heights {}
  set wanted [expr {[info exists floorplan(channel_rows)] ? $floorplan(channel_rows) : 35}]
  set halo_rows [expr {int(ceil($floorplan(halo) / $row_height - 1e-6))}]
  foreach index [lsort [array names lane_box]] {
    lassign $lane_box($index) xl yl xh yh
    set gap [expr {int(round([um [expr {[lindex $core_box 3] - $yh}]] / $row_height))}]
    set above 0
    foreach row [$block getRows] {
      set rect [$row getBBox]
      if {[$rect yMin] >= $yh && [$rect xMin] <= $xl && [$rect xMax] >= $xh} {
        incr above
      }
    }
    lappend heights "$gap rows ($above of them top-level rows)"
    if {$gap < $wanted || $above < $gap - $halo_rows} {
      lappend faults [format "lane %s has %d rows above it, %d of them top-level rows over its width; %d and %d wanted" \
        $index $gap $above $wanted [expr {$gap - $halo_rows}]]
    }
  }
  if {[array size lane_box] != 4} {
    lappend faults "[array size lane_box] lanes to put a channel over"
  }
  verdict channel [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "[join [lsort -unique $heights] ", "] over each lane, at least $wanted rows"}]
}

# pins
set die [$block getDieArea]
set faults {}
set checked 0
set west_ys {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pin_boxes $shape
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $pin_boxes {
      dict lappend supply_layers $name [[$shape getTechLayer] getName]
    }
    continue
  }
  if {![llength $pin_boxes]} {
    lappend faults "$name has no pin"
    continue
  }
  set side ""
  if {$level eq "lane"} {
    set side top
  } else {
    foreach {edge patterns} [list top $pins(north) bottom $pins(south) left $pins(west)] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $edge
        }
      }
    }
  }
  if {$side eq ""} {
    lappend faults "$name has no side"
    continue
  }
  set shape [lindex $pin_boxes 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distances [dict create left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  incr checked
  if {$nearest ne $side} {
    lappend faults "$name on the $nearest edge, not $side"
  } elseif {$level eq "lane" && $x < ([$die xMin] + [$die xMax]) / 2} {
    lappend faults [format "%s at x %.1f um, west of the middle" $name [um $x]]
  } elseif {$level eq "top" && $side in {top bottom} && ($x < $hub_left || $x > $hub_right)} {
    lappend faults [format "%s at x %.1f um, outside the hub" $name [um $x]]
  }
  if {$side eq "left"} {
    lappend west_ys $y
  }
  if {[[$shape getTechLayer] getRoutingLevel] > 7} {
    lappend faults "$name on [[$shape getTechLayer] getName]"
  }
}
if {$level eq "lane"} {
  foreach net {VDD VSS} {
    set layers [expr {[dict exists $supply_layers $net] ? [lsort -unique [dict get $supply_layers $net]] : {}}]
    if {$layers ne "M7"} {
      lappend faults "$net pins on [expr {[llength $layers] ? [join $layers ,] : "no layer"}], not M7"
    }
  }
  set detail "$checked ports at the east end of the north edge, supply pins on M7"
} else {
  # Spread along the west edge, the AXI, scan and test pins can't crowd into the channel's end.
  set span [expr {[llength $west_ys] ? [um [expr {[tcl::mathfunc::max {*}$west_ys] - [tcl::mathfunc::min {*}$west_ys]}]] : 0.0}]
  set height [um [$die dy]]
  if {$span < 0.8 * $height} {
    lappend faults [format "west pins span %.1f of the edge's %.1f um" $span $height]
  }
  set detail [format "%d ports on their edges, west pins over %.1f of %.1f um" $checked $span $height]
}
verdict pins [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : $detail}]

# loads behind buffers and inverters
proc loads_beyond {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 10000} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc driver_beyond {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]] && ![string match ICG* [[$inst getMaster] getName]]} {
      return $driver
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

# scan chains: the level's own, and at the top the lanes' chains from port to lane pin and back
# the plain flop whose pin is the only one in a list, or nothing
proc stage_beyond {iterms pin} {
  if {[llength $iterms] != 1 || [is_port [lindex $iterms 0]]} {
    return ""
  }
  set iterm [lindex $iterms 0]
  set master [[$iterm getInst] getMaster]
  if {[[$iterm getMTerm] getName] ne $pin || ![regexp {^DFFHQN} [$master getName]]} {
    return ""
  }
  return [$iterm getInst]
}

proc pin_name {object} {
  if {[is_port $object]} {
    return [$object getName]
  }
  string map {\\ ""} "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

set own_chains $scan(chains)
set faults {}
set on_chain [dict create]
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$index >= $own_chains} {
    set lane_index [expr {($index - $own_chains) / 12}]
    set bit [expr {($index - $own_chains) % 12}]
    # one register at each end, by the west pins
    set loads [expr {$net eq "NULL" ? {} : [loads_beyond $net]}]
    set stage [stage_beyond $loads D]
    if {$stage ne ""} {
      set loads [loads_beyond [[$stage findITerm QN] getNet]]
    }
    set names [lmap load $loads { pin_name $load }]
    if {$stage eq "" || $names ne [list "g_lane\[$lane_index\].u_lane/scan_in\[$bit\]"]} {
      lappend faults "scan_in\[$index\] reaches [expr {[llength $names] ? [join $names ,] : "nothing"}][expr {$stage eq "" ? " without a register" : ""}], not lane $lane_index scan_in\[$bit\] through one register"
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set driver [expr {$out eq "NULL" || [$out getNet] eq "NULL" ? "" : [driver_beyond [$out getNet]]}]
    set stage [expr {$driver eq "" ? "" : [stage_beyond [list $driver] QN]}]
    if {$stage ne ""} {
      set driver [driver_beyond [[$stage findITerm D] getNet]]
    }
    set name [expr {$driver eq "" ? "nothing" : [pin_name $driver]}]
    if {$stage eq "" || $name ne "g_lane\[$lane_index\].u_lane/scan_out\[$bit\]"} {
      lappend faults "scan_out\[$index\] is driven by $name[expr {$stage eq "" ? " without a register" : ""}], not lane $lane_index scan_out\[$bit\] through one register"
    }
    continue
  }
  if {$net eq "NULL"} continue
  set length 0
  while {1} {
    set links {}
    set out ""
    foreach load [loads_beyond $net] {
      if {[is_port $load]} {
        if {[string match scan_out* [$load getName]]} {
          set out $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend links [$load getInst]
      }
    }
    if {$out ne ""} {
      if {[$out getName] ne "scan_out\[$index\]"} {
        lappend faults "chain $index ends at [$out getName]"
      }
      break
    }
    if {[llength $links] != 1} {
      lappend faults "chain $index breaks after $length flops with [llength $links] links"
      break
    }
    set flop [lindex $links 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend faults "chain $index loops at [$flop getName]"
      break
    }
    dict set on_chain [$flop getName] $index
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $index is open at [$flop getName]"
      break
    }
  }
  if {$length} {
    lappend lengths $length
  }
}
set off_chain 0
set enable_faults 0
foreach flop $flops {
  if {![dict exists $on_chain [$flop getName]]} {
    incr off_chain
  }
  set root [driver_beyond [[$flop findITerm SE] getNet]]
  if {$root eq "" || ![is_port $root] || [$root getName] ne "scan_en"} {
    incr enable_faults
  }
}
if {[llength $lengths] != $own_chains} {
  lappend faults "[llength $lengths] chains of the level's own, $own_chains expected"
}
if {$off_chain} {
  lappend faults "$off_chain scan flops on no chain"
}
if {$enable_faults} {
  lappend faults "$enable_faults scan flops without scan_en"
}
set range [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "no"}]
verdict scan [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : \
  "[llength $flops] flops on $own_chains chains of $range[expr {$level eq "top" ? ", the lanes' 48 chains joined port to pin through a register at each end" : ""}]"}]

# signal wires on M1 to M7, and at the top none over a lane; a wire may reach a lane's pins,
# which lie within 0.3 um of its edge
set top_level [[$tech findLayer [lindex $setup(signal_layers) 1]] getRoutingLevel]
set margin [expr {round(0.3 * $dbu)}]
set faults {}
set over 0
set segments 0
set in_nets 0
set def [open $::env(DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  }
  if {!$in_nets || ![regexp {(?:ROUTED|NEW) (M[0-9]+)} $line -> layer]} continue
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend faults "signal wire on $layer"
  }
  set points [regexp -all -inline {\(\s*(-?[0-9]+|\*)\s+(-?[0-9]+|\*)(?:\s+-?[0-9]+)?\s*\)} $line]
  set previous {}
  foreach {all x y} $points {
    if {[llength $previous]} {
      if {$x eq "*"} { set x [lindex $previous 0] }
      if {$y eq "*"} { set y [lindex $previous 1] }
    }
    if {$x eq "*" || $y eq "*"} continue
    set here [list $x $y]
    if {$level eq "top"} {
      set from [expr {[llength $previous] ? $previous : $here}]
      incr segments
      foreach index [array names lane_box] {
        lassign $lane_box($index) xl yl xh yh
        set sxl [expr {min([lindex $from 0], $x)}]
        set sxh [expr {max([lindex $from 0], $x)}]
        set syl [expr {min([lindex $from 1], $y)}]
        set syh [expr {max([lindex $from 1], $y)}]
        if {$sxh > $xl + $margin && $sxl < $xh - $margin && $syh > $yl + $margin && $syl < $yh - $margin} {
          incr over
          if {$over <= 3} {
            lappend faults [format "a wire on %s crosses lane %s at (%.1f, %.1f)" $layer $index [um $x] [um $y]]
          }
        }
      }
    }
    set previous $here
  }
}
close $def
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend faults "special signal net [$net getName]"
  }
}
if {$level eq "top" && !$segments} {
  lappend faults "no routed signal wire to judge in $::env(DEF)"
}
if {$over > 3} {
  lappend faults "[expr {$over - 3}] more wire pieces over lanes"
}
verdict layers [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 4] "; "] : \
  "signals on [join $setup(signal_layers) " to "][expr {$level eq "top" ? ", none of $segments wire pieces over a lane" : ""}]"}]

# outputs from flip-flops (every lane output; handshake outputs at the top), and no path from an
# input port to an output port
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL"} {
    lappend faults "$name is not connected"
    continue
  }
  set lane_output [expr {$level eq "top" && [regexp {^scan_out\[([0-9]+)\]$} $name -> index] && $index >= $own_chains}]
  if {($level eq "lane" || [regexp {(ready|valid)$} $name]) && !$lane_output} {
    set driver [driver_beyond [$bterm getNet]]
    if {$driver eq "" || [is_port $driver] || ![is_flop [[$driver getInst] getMaster]]} {
      lappend faults "$name is not driven by a flip-flop"
    }
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach input [$net getBTerms] {
      if {[$input getIoType] eq "INPUT"} {
        lappend faults "$name is reached from [$input getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[is_flop $master] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
}
verdict outputs [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 4] "; "] : \
  "[expr {$level eq "lane" ? "every output" : "every handshake output"}] from a flip-flop, no input reaches an output"}]

finish
