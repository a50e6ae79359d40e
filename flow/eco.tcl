# ECO on the routed design: repair what sign-off's timing and electrical checks would flag

source [file join [file dirname [info script]] common.tcl]
source [file join $block_dir eco.tcl]
read_stage_corners 7_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $setup(router_layers) -] -clock [join $setup(clock_layers) -]
set_global_routing_layer_adjustment [join $setup(router_layers) -] $route(adjustment)

# Each corner reads the extraction on its own. One read for both left hold at FF some
# picoseconds away from sign-off's.
proc read_extraction {stage} {
  foreach corner {ss ff} {
    read_spef -corner $corner [file join $::flow_dir $stage.spef]
  }
}
read_extraction 7_route

set block [ord::get_db_block]

# Misses with the ECO margins: setup and hold at both corners, input hold, and the limits.
# The input paths keep a margin of their own because sign-off picks the reference register of
# the port budgets at each corner alone, which the two-corner session does not.
# Setup is judged with the test controls at 0, as sign-off's functional mode times it; the
# shift mode's 10 ns never binds. Hold is judged with both free, which covers both modes.
proc misses {} {
  set found [dict create setup {} hold {} input {}]
  set_case_analysis 0 [held_ports]
  foreach corner {ss ff} {
    dict lappend found setup {*}[find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
      -slack_max $::eco(setup_margin)]
  }
  unset_case_analysis [held_ports]
  foreach corner {ss ff} {
    dict lappend found hold {*}[find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -slack_max $::eco(hold_margin)]
    dict lappend found input {*}[find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner \
      -group_path_count 10000 -slack_max $::eco(input_hold_margin)]
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  return $found
}

proc corner_slacks {} {
  set_case_analysis 0 [held_ports]
  set line "worst slack"
  foreach corner {ss ff} {
    append line [format " setup %s %.1f ps," $corner [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]]]
  }
  unset_case_analysis [held_ports]
  foreach corner {ss ff} {
    append line [format " hold %s %.1f ps," $corner [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]]]
  }
  string trimright $line ,
}

proc describe {found} {
  format "setup %d, hold %d, input hold %d, slew %d, capacitance %d, fanout %d" \
    [llength [dict get $found setup]] [llength [dict get $found hold]] [llength [dict get $found input]] \
    [dict get $found slew] [dict get $found capacitance] [dict get $found fanout]
}

proc write_summary {lines} {
  set summary [open [file join $::report_dir 8_eco_summary.txt] a]
  foreach line $lines {
    puts $summary $line
  }
  close $summary
}

file delete {*}[glob -nocomplain [file join $report_dir 8_eco_found_*]]
set found [misses]
set margins [format "margins setup %.1f ps, hold %.1f ps, input hold %.1f ps, slew %d%%, capacitance %d%%" \
  $eco(setup_margin) $eco(hold_margin) $eco(input_hold_margin) $eco(slew_margin) $eco(cap_margin)]
puts "eco: found [describe $found]"
set electrical [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]}]
set timing_misses [expr {[llength [dict get $found setup]] + [llength [dict get $found hold]] + [llength [dict get $found input]]}]

# A block's own clock edits on the routed tree (eco_clock_plan and eco_clock_apply in its ECO
# settings) come ahead of the repair, which then times the edited tree.
set clock_plan [expr {[llength [info procs eco_clock_plan]] ? [eco_clock_plan] : {}}]

# nothing to repair: the routed design goes on as it is
# The copies take the current time, since a copy keeps its source's and make would find it stale.
if {$electrical + $timing_misses + [llength $clock_plan] == 0} {
  foreach {from to} {7_route.odb 8_eco.odb 7_route.def 8_eco.def 7_route.spef 8_eco.spef 7_route.def final.def} {
    file copy -force [file join $flow_dir $from] [file join $flow_dir $to]
    file mtime [file join $flow_dir $to] [clock seconds]
  }
  report_stage_timing 8_eco
  write_summary [list $margins "found [describe $found]" [corner_slacks] "nothing to repair, routed design kept unchanged"]
  exit
}
report_stage_timing 8_eco_found

# the routed design before the changes
# Fillers leave the rows first, so that new and larger cells find room.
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

# repair
# ECO_REPAIR_ARGS and ECO_HOLD_ARGS hold the repair options that keep other cells in place and
# leave alone the ends that already meet their margin.
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : {}}]
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
global_route -start_incremental
set delay_cells 0
if {[llength $clock_plan]} {
  eco_clock_apply $clock_plan
  set found [misses]
  puts "eco: after the clock edits found [describe $found]"
  set electrical [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]}]
}
if {$electrical} {
  repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
}
if {[llength [dict get $found setup]]} {
  repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap {*}$repair_args
}
if {[llength [dict get $found hold]] || [llength [dict get $found input]]} {
  unset_dont_use [lsearch -all -inline $setup(hold_cells) HB*]
  repair_timing -hold -hold_margin $eco(hold_margin) -skip_pin_swap {*}$repair_args {*}$hold_args

  # Ends that hold repair leaves short, and input paths short of their margin, get a delay
  # cell at the end.
  set delay_cell [lindex [lsearch -all -inline $setup(hold_cells) HB2*] 0]
  for {set pass 0} {$pass < $eco(delay_cell_passes)} {incr pass} {
    set now [misses]
    set short [concat [dict get $now hold] [dict get $now input]]
    if {![llength $short]} break
    set ends [lsort -unique [lmap path $short { get_full_name [$path pin] }]]
    foreach end $ends {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $end] -buffer_name eco_hold -net_name eco_hold
      incr delay_cells
    }
  }
  set_dont_use [lsearch -all -inline $setup(hold_cells) HB*]

  # A delay cell on an input path can end on a pin whose setup was tight.
  if {[llength [dict get [misses] setup]]} {
    repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap {*}$repair_args
  }
}

# new, resized and moved cells
set added 0
set resized 0
set moved 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]} {
    incr added
    continue
  }
  lassign $placed($name) master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [array names placed] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# legal places for those alone
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new wires for every net whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} continue
  lappend rerouted $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [file join $report_dir 8_eco_congestion.rpt]

# detailed route
# The router can stop on pins of untouched nets that it finds no way into (DRT-1231). All
# wires are then taken up and routed again, which costs a full detailed route.
lassign $setup(router_layers) bottom top
set route_args [list -output_drc [file join $report_dir 8_eco_drc.rpt] \
  -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: detailed route stopped ($message), so every net is routed again on its guides"
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# Rerouted long nets can break the antenna rules again, and the router cures them in a
# further pass.
set antennas [check_antennas -report_file [file join $report_dir 8_eco_antenna.txt]]
for {set pass 0} {$antennas > 0 && $pass < $eco(antenna_passes)} {incr pass} {
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file [file join $report_dir 8_eco_antenna.txt]]
}
set violations [detailed_route_num_drvs]

# fill
filler_placement $setup(fillers)
global_connect
check_placement -verbose

# Write the routed design before extraction, which drops the router's patches.
save_stage 8_eco
write_def [file join $flow_dir final.def]

# extraction as sign-off makes it, as in the route stage
set ::env(EXTRACT_STAGE) 8_eco
exec openroad -no_splash -no_init -threads 1 -exit [file join $flow_home extract.tcl] \
  > [file join $flow_dir logs 8_extract.log] 2>@ stderr
read_extraction 8_eco
set left [misses]
puts "eco: left [describe $left]"
report_stage_timing 8_eco
write_summary [list $margins "found [describe $found]" \
  [format "changed: %d cells added (%d delay cells at path ends), %d resized, %d moved, %d removed, %d nets routed again" \
    $added $delay_cells $resized $moved $removed [llength [lsort -unique $rerouted]]] \
  "left [describe $left]" [corner_slacks] "router violations $violations" "antenna violations $antennas"]
report_design_area
