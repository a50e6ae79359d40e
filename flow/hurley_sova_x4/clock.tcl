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
# The lanes get a small tree of their own from the clock port, and the register tree is delayed
# at its root until each lane's pin leads the registers at the far ends of its ports by about the
# lane's insertion delay (lanes.tcl). Routing lengthened that lead by 19 to 38 ps a lane on the
# first full pass, so the tree aims cts(lead_drift) short of the target, and the ECO stage
# delays each lane's pin until its routed lead meets the target. The SRAM taps below leave the
# lanes alone.
source [file join $block_dir lanes.tcl]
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

proc least_lead {far} {
  set least 1e9
  dict for {lane lead} [lane_leads $far] {
    set least [expr {min($least, $lead)}]
  }
  return $least
}

# register tree delayed behind the lanes
set lane_target [lane_lead_target]
set tree_target [expr {$lane_target - $cts(lead_drift)}]
set far_clocks [lane_far_clocks]
set root_buffers 0
set root_pins [lmap iterm $register_roots { pin_name $iterm }]
while {[least_lead $far_clocks] < $tree_target && $root_buffers < $cts(max_root_buffers)} {
  incr root_buffers
  insert_buffer -buffer_cell $setup(clock_root_buffer) -load_pins $root_pins -buffer_name clk_delay -net_name clk_delay
  set delay_buffer [[driver_of [[lindex $register_roots 0] getNet]] getInst]
  set root_pins [list [pin_name [$delay_buffer findITerm A]]]
  estimate_parasitics -placement
}
report_lane_leads [file join $report_dir 5_cts_lanes.txt] [lane_leads $far_clocks] $tree_target
puts [format "cts: %d buffers ahead of the register tree, least lead %.1f ps, aimed at %.1f ps for a target of %.1f ps" \
  $root_buffers [least_lead $far_clocks] $tree_target $lane_target]

# aclk delayed to the registers' latency of clk
# The two clocks are timed as one, so a shorter aclk tree costs every crossing and every
# port path between them its difference. Buffers at the aclk root make it up.
set delay_buffers 0
while {[register_latency clk] - [register_latency aclk] > $cts(balance_tolerance) \
    && $delay_buffers < 2 * $cts(max_root_buffers)} {
  insert_buffer -buffer_cell $setup(clock_root_buffer) -net aclk -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
  incr delay_buffers
}
puts [format "cts: %d buffers ahead of aclk, registers at %.1f ps on clk and %.1f ps on aclk" $delay_buffers \
  [register_latency clk] [register_latency aclk]]
