# Setup and hold of a stage by the levels that each path joins

source [file join [file dirname [info script]] .. common.tcl]
set stage $::env(STAGE)
if {$stage eq "4_place"} {
  read_stage 4_place
} else {
  read_stage_corners $stage
  set ::clock_tree_built 1
}
read_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[file exists [file join $flow_dir $stage.spef]]} {
  foreach corner {ss ff} {
    read_spef -corner $corner [file join $flow_dir $stage.spef]
  }
} elseif {$stage in {6_grt}} {
  read_spef -corner ss [file join $flow_dir 6_grt_ss.spef]
  read_spef -corner ff [file join $flow_dir 6_grt_ff.spef]
} else {
  estimate_parasitics -placement
}

# A path's class comes from its ends: a lane's pin, a port, or a register of the top.
proc end_kind {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    set name [get_full_name $pin]
    if {[string match scan_* $name]} {
      return "scan port"
    }
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::lane(master)} {
    return lane
  }
  return top
}

# The placed stage has the slow corner alone, so its hold is an early view.
set report [open [file join $report_dir ${stage}_levels.txt] w]
foreach {check delay corner} {setup max ss hold min ff} {
  set worst [dict create]
  set count [dict create]
  set corner_args [expr {$stage eq "4_place" ? {} : [list -corner $corner]}]
  foreach path [find_timing_paths -path_delay $delay {*}$corner_args -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 1e9 -sort_by_slack] {
    set from [end_kind [get_property $path startpoint]]
    set to [end_kind [$path pin]]
    set kind "$from to $to"
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
    if {$slack < 0} {
      dict incr count $kind
    }
  }
  foreach kind [lsort [dict keys $worst]] {
    puts $report [format "%-5s %-24s WNS %8.1f ps  failing %5d" $check $kind [dict get $worst $kind] \
      [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]]
  }
}
close $report
exec cat [file join $report_dir ${stage}_levels.txt] >@ stdout
