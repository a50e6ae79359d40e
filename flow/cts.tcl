# Clock trees, early SRAM taps and repair behind the tree

source [file join [file dirname [info script]] common.tcl]
read_stage_corners 4_place
read_constraints
set_routing_layers -signal [join $setup(router_layers) -] -clock [join $setup(clock_layers) -]

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked far from the
# registers, so they are left out and tapped from the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}

# tree helpers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tree_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc late_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin_name]
  if {[regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  error "cts: no rising arrival at $pin_name"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Leaf buffers below a clock net, those that drive flip-flops
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst]} continue
      set out [[$inst findITerm Y] getNet]
      set sinks 0
      foreach load [$out getITerms] {
        if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
          incr sinks
        }
      }
      if {$sinks} {
        lappend leaves $inst
      }
      lappend queue $out
    }
  }
  return $leaves
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# the block's trees
source [file join $block_dir clock.tcl]

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own by its clock pin, so that its load stays off the tree.
# The buffer's input moves up the branch of the nearest leaf until the SRAM is clocked the
# lead ahead of that leaf's registers. The traceback read then starts early, and the SRAM
# inputs gain hold.
set tap_master [[ord::get_db] findMaster [lindex $setup(clock_buffers) 0]]
set tap_report [open [file join $report_dir 5_cts_sram_taps.txt] w]
puts $tap_report "sram\ttap net\tregisters (ps)\tsram (ps)\tlead (ps)"
foreach entry $srams {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach leaf [tree_leaves $root] {
    if {$nearest eq "" || [distance $leaf $x $y] < [distance $nearest $x $y]} {
      set nearest $leaf
    }
  }
  set name [$inst getName]
  if {$nearest eq ""} {
    $pin connect $root
    puts $tap_report "$name\t[$root getName]\t-\t-\t-"
    continue
  }
  set registers [late_arrival [pin_name [$nearest findITerm Y]]]

  set buffer [odb::dbInst_create $block $tap_master "sram_clock_buffer_[$inst getId]"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_[$inst getId]"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set upstream $nearest
  set best ""
  while {1} {
    set tap [[$upstream findITerm A] getNet]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    set arrival [late_arrival [pin_name $pin]]
    set gap [expr {$registers - $cts(sram_lead) - $arrival}]
    if {$best eq "" || abs($gap) < abs([lindex $best 2])} {
      set best [list $tap $arrival $gap]
    }
    set driver [driver_of $tap]
    if {$gap >= 0 || $driver eq "" || ![is_tree_buffer [$driver getInst]]} break
    set upstream [$driver getInst]
  }
  lassign $best tap arrival gap
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap
  puts $tap_report [format "%s\t%s\t%.1f\t%.1f\t%.1f" $name [$tap getName] $registers $arrival [expr {$registers - $arrival}]]
}
close $tap_report
estimate_parasitics -placement

# constraints against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# setup at the slow corner
repair_timing -setup -skip_pin_swap

# hold at the fast corner, with the delay cells freed
unset_dont_use [lsearch -all -inline $setup(hold_cells) HB*]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts(hold_margin) -skip_pin_swap
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
set_dont_use [lsearch -all -inline $setup(hold_cells) HB*]

# legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_stage_timing 5_cts
set summary [open [file join $report_dir 5_cts_summary.txt] a]
puts $summary "hold buffers $hold_buffers"
close $summary
report_clock_skew -setup -corner ss -digits 1 > [file join $report_dir 5_cts_clocks.txt]
report_clock_skew -hold -corner ff -digits 1 >> [file join $report_dir 5_cts_clocks.txt]
report_clock_latency -corner ss -digits 1 >> [file join $report_dir 5_cts_clocks.txt]
report_clock_latency -corner ff -digits 1 >> [file join $report_dir 5_cts_clocks.txt]
report_cts -out_file [file join $report_dir 5_cts_tree.txt]
report_design_area

save_stage 5_cts
