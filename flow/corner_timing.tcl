# Timing of the routed design as sign-off reads it, one mode and corner a session
# The layout is read flat from its DEF and the extraction ahead of the constraints, so that
# the port budgets count from the register that sign-off takes as reference at this corner.
# The layout stages' sessions pick another one (vrd_ready read 6.5 ps apart on release 1.0).

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)

foreach lef [concat $setup(tech_lef) $setup(cell_lefs) $setup(macro_lefs)] {
  read_lef $lef
}
read_libraries $corner
read_def [file join $flow_dir $stage.def]
read_spef [file join $flow_dir $stage.spef]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set prefix [file join $report_dir ${stage}_${mode}_${corner}]
set summary [open ${prefix}_summary.txt w]
foreach clock $timing(clocks) {
  set words [at_mean_arrival $clock]
  if {[llength $words] > 2} {
    puts $summary "reference register $clock [get_full_name [lindex $words end]]"
  }
}
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  puts $summary [format "%s worst %.1f ps to %s" $check [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
}

# the verdict port, and the paths through the cells that a functional ECO added
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -from [get_ports vrd_ready] -path_delay $delay -sort_by_slack] 0]
  puts $summary [format "vrd_ready %s %.1f ps to %s" $check [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
}
set added [get_cells -quiet eco_first_*]
if {[llength $added]} {
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -through [get_pins -of_objects $added] -path_delay $delay -sort_by_slack] 0]
    puts $summary [format "through added cells %s %.1f ps to %s" $check [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
  }
}
close $summary

# insertion delay of each added flop against the other flops on its clock leaf
if {[llength $added] || [llength [get_cells -quiet u_grading.u_grader.first_*]]} {
  # clock latency at a flop, as the capture clock of the latest path into its data pin
  proc clock_arrival {cell} {
    set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {![llength $data]} {
      return ""
    }
    set end [lindex [find_timing_paths -to $data -path_delay max] 0]
    if {$end eq ""} {
      return ""
    }
    return [sta::time_sta_ui [$end target_clk_delay]]
  }
  set sinks [open ${prefix}_added_sinks.txt w]
  puts $sinks "flop\tleaf\tarrival_ps\tneighbours_ps\tdifference_ps"
  set worst 0.0
  foreach flop [get_cells -filter "ref_name =~ SDFH*" {u_grading.u_grader.first_* u_grading.u_verdict_queue.first_entry* u_grading.u_verdict_queue.out_first*}] {
    set pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
    set leaf [get_nets -of_objects $pin]
    set own [clock_arrival $flop]
    set others {}
    foreach sink [get_pins -of_objects $leaf -filter "direction == input"] {
      set cell [get_cells -of_objects $sink]
      if {[string match "u_grading.u_grader.first_*" [get_full_name $cell]] || [string match "u_grading.u_verdict_queue.*first*" [get_full_name $cell]]} continue
      set time [clock_arrival $cell]
      if {$time ne ""} {
        lappend others $time
      }
    }
    if {$own eq "" || ![llength $others]} continue
    set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    set difference [expr {$own - $mean}]
    set worst [expr {max($worst, abs($difference))}]
    puts $sinks [format "%s\t%s\t%.1f\t%.1f\t%+.1f" [get_full_name $flop] [get_full_name $leaf] $own $mean $difference]
  }
  close $sinks
  set summary [open ${prefix}_summary.txt a]
  puts $summary [format "added flops' clock arrival against their leaf neighbours: worst %.1f ps" $worst]
  close $summary
}

set paths ${prefix}_paths.txt
file delete $paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
report_checks -from [get_ports vrd_ready] -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
exec cat ${prefix}_summary.txt >@ stdout
