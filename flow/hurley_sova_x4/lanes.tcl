# Clock lead of the lanes, shared by the tree and ECO stages
# A lane's lead is the time from the clock at its clk pin to the mean clock at the top level's
# registers at the far ends of its data ports, by late arrival at SS. It should equal the middle
# of the clock insertion at the lane's own port registers, which the lane's views report.

proc lane_lead_target {} {
  set path [file join $::lane(views) sova_lane_ss_clock.txt]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {late_mid ([-0-9.]+)} $text -> middle]} {
    error "lanes: no late_mid in $path"
  }
  return $middle
}

proc lane_late_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin_name]
  if {[regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  error "lanes: no rising arrival at $pin_name"
}

# top-level clock pins at the far ends of each lane's data ports
proc lane_far_clocks {} {
  set far [dict create]
  foreach lane [lsort [lmap cell [get_cells -filter "ref_name == $::lane(master)" *] { get_full_name $cell }]] {
    set clocks [dict create]
    foreach pin [get_pins -of_objects [get_cells $lane]] {
      if {![regexp $::cts(lane_data_pins) [get_property $pin name]]} continue
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -startpoints_only -flat]
      } else {
        set ends [get_fanout -from $pin -endpoints_only -flat]
      }
      foreach end $ends {
        if {[catch {get_cells -of_objects $end} cell]} continue
        foreach other [get_pins -of_objects $cell] {
          if {[get_property $other is_register_clock]} {
            dict set clocks [get_full_name $other] 1
          }
        }
      }
    }
    dict set far $lane [dict keys $clocks]
  }
  return $far
}

proc lane_leads {far} {
  set leads [dict create]
  dict for {lane clocks} $far {
    set total 0.0
    foreach clock $clocks {
      set total [expr {$total + [lane_late_arrival $clock]}]
    }
    dict set leads $lane [expr {$total / [llength $clocks] - [lane_late_arrival $lane/clk]}]
  }
  return $leads
}

proc report_lane_leads {path leads target} {
  set report [open $path w]
  puts $report "lane\tlead (ps)\ttarget (ps)"
  dict for {lane lead} $leads {
    puts $report [format "%s\t%.1f\t%.1f" $lane $lead $target]
  }
  close $report
}
