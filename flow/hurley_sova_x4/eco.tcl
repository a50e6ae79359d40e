# ECO settings of hurley_sova_x4 (ps, and percent of the limits)

# margins
# Setup keeps 20 ps. The port paths' budgets count from the mean clock arrival, which sign-off
# takes over the top level's registers at each corner alone and flat timing over both levels
# (3.4 ps later on XR7), and the sample inputs had come out of routing with 6 ps.
# Input paths keep 15 ps beyond the hold margin, because sign-off picks the port budgets'
# reference register at each corner alone.
set eco(setup_margin) 20.0
set eco(hold_margin) 5.0
set eco(input_hold_margin) 20.0
set eco(slew_margin) 0
set eco(cap_margin) 0

# rounds
set eco(delay_cell_passes) 3
set eco(antenna_passes) 2

# lanes' clock lead
# The tree stage leaves each lane's lead above its target by what routing added (settings.tcl),
# so each lane whose routed lead is still long gets delay buffers at its clk pin, and the last of
# them is sized to land nearest the target.
source [file join $block_dir lanes.tcl]

proc eco_clock_plan {} {
  set ::lane_far [lane_far_clocks]
  set ::lane_target [lane_lead_target]
  set plan {}
  dict for {lane lead} [lane_leads $::lane_far] {
    puts [format "eco: %s leads by %.1f ps, target %.1f ps" $lane $lead $::lane_target]
    if {$lead > $::lane_target + $::cts(lead_tolerance)} {
      lappend plan $lane
    }
  }
  return $plan
}

proc lane_lead {lane} {
  dict get [lane_leads [dict create $lane [dict get $::lane_far $lane]]] $lane
}

proc eco_clock_apply {lanes} {
  set report [open [file join $::report_dir 8_eco_lanes.txt] w]
  puts $report "lane\trouted lead (ps)\tbuffers\tlast buffer\tlead after (ps)\ttarget (ps)"
  set smallest [lindex $::setup(clock_buffers) 0]
  foreach lane $lanes {
    set before [lane_lead $lane]
    set buffers {}
    set pin $lane/clk
    while {[lane_lead $lane] > $::lane_target + $::cts(lead_tolerance) && [llength $buffers] < $::cts(max_root_buffers)} {
      set name lane_delay_[llength [get_cells -quiet lane_delay_*]]
      insert_buffer -buffer_cell $smallest -load_pins [list $pin] -buffer_name $name -net_name ${name}_clk
      set inst [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]]
      lappend buffers $inst
      set pin [get_full_name [get_pins -of_objects $inst -filter "direction == input"]]
    }
    # the last buffer sized to land nearest the target
    if {[llength $buffers]} {
      set last [lindex $buffers end]
      set best ""
      set best_gap 1e9
      foreach master $::setup(clock_buffers) {
        replace_cell [get_full_name $last] $master
        set gap [expr {abs([lane_lead $lane] - $::lane_target)}]
        if {$gap < $best_gap} {
          set best $master
          set best_gap $gap
        }
      }
      replace_cell [get_full_name $last] $best
    }
    set after [lane_lead $lane]
    puts [format "eco: %s lead %.1f -> %.1f ps with %d buffers" $lane $before $after [llength $buffers]]
    puts $report [format "%s\t%.1f\t%d\t%s\t%.1f\t%.1f" $lane $before [llength $buffers] \
      [expr {[llength $buffers] ? [get_property [lindex $buffers end] ref_name] : "none"}] $after $::lane_target]
  }
  close $report
}
