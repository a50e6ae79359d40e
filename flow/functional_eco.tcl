# Functional ECO on a released routed design: new logic from a patch script, placed in free
# sites beside what it joins, with every other cell locked, and only the touched nets routed

source [file join [file dirname [info script]] common.tcl]
source [file join $block_dir $::env(ECO_SETTINGS)]
set base_dir $::env(ECO_BASE_DIR)

# the release's routed design, each corner with its own extraction
define_corners ss ff
foreach corner {ss ff} {
  foreach lib $setup(libs_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $base_dir 8_eco.odb]
foreach corner {ss ff} {
  read_spef -corner $corner [file join $base_dir 8_eco.spef]
}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $setup(router_layers) -] -clock [join $setup(clock_layers) -]
set_global_routing_layer_adjustment [join $setup(router_layers) -] $route(adjustment)
set block [ord::get_db_block]

# the design before the change
remove_fillers
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# the patch
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect

# Tie cells whose outputs the patch took over have nothing left to drive.
set removed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[regexp {^TIE} [[$inst getMaster] getName]] && [info exists placed([$inst getName])]} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# new cells to legal sites near their targets, the rest locked
proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[info exists ::placed([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set added {}
foreach inst [$block getInsts] {
  if {![info exists placed([$inst getName])]} {
    lappend added $inst
    set target([$inst getName]) [$inst getLocation]
  }
}
place_new_cells
set dbu [$block getDbUnitsPerMicron]
set far 0.0
foreach inst $added {
  lassign $target([$inst getName]) x0 y0
  lassign [$inst getLocation] x y
  set far [expr {max($far, hypot($x - $x0, $y - $y0) / $dbu)}]
}

# new wires for the nets whose pins changed since the snapshot
set rerouted {}
proc route_changed {snapshot} {
  upvar $snapshot before
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_pins $net]} continue
    lappend ::rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach name [array names before] {
    if {[$::block findNet $name] eq "NULL"} {
      lappend ::rerouted $name
    }
  }
  global_route -end_incremental -congestion_report_file [file join $::report_dir 8_eco_congestion.rpt]
  lassign $::setup(router_layers) bottom top
  set route_args [list -output_drc [file join $::report_dir 8_eco_drc.rpt] \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1]
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file [file join $::report_dir 8_eco_antenna.txt]]
  for {set pass 0} {$antennas > 0 && $pass < $::eco(antenna_passes)} {incr pass} {
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file [file join $::report_dir 8_eco_antenna.txt]]
  }
  return $antennas
}

proc extract {stage} {
  write_def [file join $::flow_dir $stage.def]
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_splash -no_init -threads 1 -exit [file join $::flow_home extract.tcl] \
    > [file join $::flow_dir logs ${stage}_extract.log] 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner [file join $::flow_dir $stage.spef]
  }
}

set antennas [route_changed pins_before]
extract 8_patch

# Repair of the new logic alone: every cell of the release is kept as it is, so that only
# new cells are sized and buffered. Setup is judged with scan_en and test_mode at 0, as in
# sign-off's functional mode, and hold with both free.
foreach inst [$block getInsts] {
  if {[info exists placed([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_patched([$net getName]) [net_pins $net]
  }
}
proc misses {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup {}
  foreach corner {ss ff} {
    lappend setup {*}[find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -slack_max $::eco(setup_margin)]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold {}
  foreach corner {ss ff} {
    lappend hold {*}[find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max $::eco(hold_margin)]
  }
  list [llength $setup] [llength $hold]
}
# Old cells on setup paths that the patch left short are freed for sizing, to win back what
# the new loads cost those paths; every other cell of the release stays as it is.
proc free_short_paths {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set freed 0
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -slack_max $::eco(setup_margin)] {
    foreach point [$path points] {
      set pin [$point pin]
      if {[$pin is_top_level_port]} continue
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL" && [$inst isDoNotTouch] && ![$inst isBlock]} {
        $inst setDoNotTouch 0
        incr freed
      }
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $freed
}

# A cell of the release that repair sized up keeps its place, since repair may move what it
# sizes: one that no longer fits there beside its neighbours of the release goes back to its
# old size.
proc keep_release_places {} {
  set rows [dict create]
  set macros {}
  set sized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::placed($name)]} continue
    lassign $::placed($name) master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
    set box [$inst getBBox]
    if {[$inst isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    if {[lindex $::placed($name) 0] ne [[$inst getMaster] getName]} {
      lappend sized $inst
    }
  }
  set reverted 0
  foreach inst $sized {
    set box [$inst getBBox]
    set clash 0
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x0 x1 name
      if {$name ne [$inst getName] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        set clash 1
      }
    }
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        set clash 1
      }
    }
    if {$clash} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::placed([$inst getName]) 0]]
      incr reverted
    }
  }
  return $reverted
}
set reverted 0

lassign [misses] setup_misses hold_misses
set summary_lines [list "after the patch: $setup_misses setup and $hold_misses hold ends short of the margins"]
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}]
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
set_opt_config -area_per_period $eco(area_per_period)
for {set round 1} {$round <= $eco(repair_rounds) && $setup_misses + $hold_misses > 0} {incr round} {
  set freed [free_short_paths]
  global_route -start_incremental
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap {*}$repair_args
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_dont_use [lsearch -all -inline $setup(hold_cells) HB*]
  repair_timing -hold -hold_margin $eco(hold_margin) -skip_pin_swap {*}$repair_args {*}$hold_args
  set_dont_use [lsearch -all -inline $setup(hold_cells) HB*]
  incr reverted [keep_release_places]
  place_new_cells
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set pins_repaired([$net getName]) [net_pins $net]
    }
  }
  set antennas [route_changed pins_patched]
  array unset pins_patched
  array set pins_patched [array get pins_repaired]
  extract 8_repair
  lassign [misses] setup_misses hold_misses
  lappend summary_lines "after repair round $round ($freed cells of the release freed for sizing, $reverted of them set back for want of room): $setup_misses setup and $hold_misses hold ends short of the margins"
}
set violations [detailed_route_num_drvs]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# changed, new and moved cells
set count_added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]} {
    incr count_added
    continue
  }
  lassign $placed($name) master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}

# fill
filler_placement $setup(fillers)
global_connect
check_placement -verbose

# Write the routed design before extraction, which drops the router's patches.
save_stage 8_eco
write_def [file join $flow_dir final.def]
set summary [open [file join $report_dir 8_eco_summary.txt] w]
puts $summary [format "changed: %d cells added, %d resized, %d moved, %d removed (%s), %d nets routed again" \
  $count_added $resized $moved [llength $removed] [join $removed] [llength [lsort -unique $rerouted]]]
foreach line $summary_lines {
  puts $summary $line
}
puts $summary [format "farthest new cell from its target: %.1f um" $far]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
set list [open [file join $report_dir 8_eco_added.txt] w]
foreach inst [$block getInsts] {
  if {![info exists placed([$inst getName])] && ![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $list [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $list
set list [open [file join $report_dir 8_eco_rerouted.txt] w]
puts $list [join [lsort -unique $rerouted] \n]
close $list

# extraction as sign-off makes it
extract 8_eco
exec cat [file join $report_dir 8_eco_summary.txt] >@ stdout
