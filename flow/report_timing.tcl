# Placed timing at the slow corner, by clock, and a congestion estimate

source [file join [file dirname [info script]] common.tcl]
read_stage 4_place
read_sdc $::env(SDC)
read_wire_rc
estimate_parasitics -placement

set summary [open [file join $report_dir placed_summary.txt] w]
foreach clock $timing(clocks) {
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max] 0]
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [$end slack]}]
    incr failing
  }
  set hold [lindex [find_timing_paths -path_group $clock -path_delay min] 0]
  puts $summary [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  failing %5d  hold WNS %6.1f ps" $clock \
    [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $total] $failing [sta::time_sta_ui [$hold slack]]]
}

set block [ord::get_db_block]
set cells 0
set area 0.0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [master_area $master]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
    incr flavour($tag)
  }
}
puts $summary [format "cells %d, cell area %.0f um2, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells $area \
  [expr {100.0 * $flavour(L) / $cells}] [expr {100.0 * $flavour(R) / $cells}] [expr {100.0 * $flavour(SL) / $cells}]]
close $summary

foreach clock $timing(clocks) {
  report_checks -path_group $clock -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $report_dir placed_$clock.txt]
}
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > [file join $report_dir placed_endpoints.txt]

# the block's named paths, the worst of each (timing(paths) gives a command that lists the options)
if {[info exists timing(paths)]} {
  set summary [open [file join $report_dir placed_summary.txt] a]
  foreach {name selection} $timing(paths) {
    set options [eval $selection]
    set worst [lindex [find_timing_paths {*}$options -path_delay max] 0]
    puts $summary [format "%-10s setup WNS %7.1f ps  from %s to %s" $name [sta::time_sta_ui [$worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks {*}$options -path_delay max -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > [file join $report_dir placed_$name.txt]
  }
  close $summary
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir placed_electrical.txt]

# congestion
set_routing_layers -signal [join $setup(router_layers) -] -clock [join $setup(clock_layers) -]
global_route -allow_congestion -congestion_report_file [file join $report_dir congestion.rpt] -verbose

exec cat [file join $report_dir placed_summary.txt] >@ stdout
