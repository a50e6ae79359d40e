# Clock trees of hurley_sova_x4

# Trunks run on M5 and above, where a clock wire costs about 19 ohm/um, not the platform's 51.
set_wire_rc -clock -layer M5

# trees of the top's own registers
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $setup(clock_root_buffer) -buf_list $setup(clock_buffers) \
  -apply_ndr $cts(ndr) {*}$cts_args
estimate_parasitics -placement

# mean late arrival at the leaf buffers below a clock port, those that drive registers
proc register_latency {port} {
  set net [[$::block findBTerm $port] getNet]
  set total 0.0
  set leaves [tree_leaves $net]
  foreach leaf $leaves {
    set total [expr {$total + [late_arrival [pin_name [$leaf findITerm Y]]]}]
  }
  expr {$total / [llength $leaves]}
}

# Lanes
# A lane's own registers sit its insertion delay (cts(lead,sova_lane)) behind its clock pin. The
# lanes get a small tree of their own from the clock port, and the register tree is delayed at its
# root until it trails the lanes' pins by that lead, so that the registers on both ends of a path
# across the levels are clocked together. The SRAM taps below leave the lanes alone.
set lane_pins {}
set kept {}
foreach entry $srams {
  lassign $entry inst net
  if {[[$inst getMaster] getName] eq $lane(master)} {
    lappend lane_pins [$inst findITerm clk]
  } else {
    lappend kept $entry
  }
}
set srams $kept

set clock_net [[$block findBTerm clk] getNet]
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
set root_master [[ord::get_db] findMaster $setup(clock_root_buffer)]
set lane_root [odb::dbInst_create $block $root_master lane_clock_root]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
$lane_root setLocation $port_x [expr {$port_y - [$root_master getHeight]}]
$lane_root setPlacementStatus PLACED
set lane_net [odb::dbNet_create $block lane_clock]
$lane_net setSigType CLOCK
[$lane_root findITerm A] connect $clock_net
[$lane_root findITerm Y] connect $lane_net
foreach pin $lane_pins {
  $pin connect $lane_net
}
clock_tree_synthesis -clk_nets lane_clock -root_buf $setup(clock_root_buffer) -buf_list $setup(clock_buffers) \
  -apply_ndr $cts(ndr) {*}$cts_args
estimate_parasitics -placement

proc lane_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [late_arrival [pin_name $pin]])}]
  }
  return $latest
}

# register tree delayed behind the lanes
set root_buffers 0
set root_pins [lmap iterm $register_roots { pin_name $iterm }]
while {[register_latency clk] - [lane_arrival $lane_pins] < $cts(lead,$lane(master)) \
    && $root_buffers < $cts(max_root_buffers)} {
  incr root_buffers
  insert_buffer -buffer_cell $setup(clock_root_buffer) -load_pins $root_pins -buffer_name clk_delay -net_name clk_delay
  set delay_buffer [[driver_of [[lindex $register_roots 0] getNet]] getInst]
  set root_pins [list [pin_name [$delay_buffer findITerm A]]]
  estimate_parasitics -placement
}
set lane_report [open [file join $report_dir 5_cts_lanes.txt] w]
puts $lane_report "lane\tpin (ps)\tregisters (ps)\tlead (ps)"
set registers [register_latency clk]
foreach pin $lane_pins {
  set arrival [late_arrival [pin_name $pin]]
  puts $lane_report [format "%s\t%.1f\t%.1f\t%.1f" [[$pin getInst] getName] $arrival $registers [expr {$registers - $arrival}]]
}
close $lane_report
puts [format "cts: %d buffers ahead of the register tree, registers at %.1f ps, lanes' pins at %.1f ps at the latest" \
  $root_buffers $registers [lane_arrival $lane_pins]]

# aclk delayed to the registers' latency of clk
# The two clocks are timed as one, so a shorter aclk tree costs every crossing and every
# port path between them its difference. Buffers at the aclk root make it up.
set gap [expr {[register_latency clk] - [register_latency aclk]}]
set step 0.0
set delay_buffers 0
while {$gap > $step / 2} {
  insert_buffer -buffer_cell [lindex $setup(clock_buffers) 0] -net aclk -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
  set left [expr {[register_latency clk] - [register_latency aclk]}]
  set step [expr {$gap - $left}]
  set gap $left
  incr delay_buffers
  if {$step <= 0} break
}
puts [format "cts: %d buffers ahead of aclk, registers at %.1f ps on clk and %.1f ps on aclk" $delay_buffers \
  [register_latency clk] [register_latency aclk]]
