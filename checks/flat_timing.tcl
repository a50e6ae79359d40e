# Flat timing of the four-lane derivative across its levels, one mode and corner a session (sta)

source [file join $::env(SETUP_DIR) setup.tcl]
package require json
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_name [string toupper $corner]
set out $::env(OUT)
file mkdir [file dirname $out]
set failures 0
set summary [open $out.txt w]

proc say {line} {
  puts $line
  puts $::summary $line
}

proc verdict {name ok detail} {
  say [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  say "flat timing $::mode $::corner_name: [expr {$::failures ? "FAIL ($::failures failed)" : "PASS"}]"
  close $::summary
  exit [expr {$::failures ? 1 : 0}]
}

# inputs
set sources {}
foreach name {TOP_NETLIST LANE_NETLIST MODE_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    verdict inputs 0 "missing $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
    finish
  }
}
say "netlists: $::env(TOP_NETLIST) and $::env(LANE_NETLIST)"
say "constraints: $::env(MODE_SDC)"

# libraries and both levels' netlists, linked at the top
foreach lib $setup(libs_$corner) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design hurley_sova]} {
  verdict inputs 0 "the top does not link"
  finish
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == sova_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} {
  verdict inputs 0 "[llength $lanes] instances of sova_lane, 4 expected"
  finish
}

# Parasitics: the top's for its own nets, and the lane's once for each instance. PARASITICS=none
# times without them, and then the check fails.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "none"} {
  verdict parasitics 0 "none read (PARASITICS=none)"
} else {
  foreach name {TOP_SPEF LANE_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      verdict inputs 0 "missing $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
      finish
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  say "parasitics: $::env(TOP_SPEF), and $::env(LANE_SPEF) for each of $lanes"
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# The port budgets count from the mean clock arrival over the registers of both levels, as in a
# flat block. The top level's own sign-off counts from its own registers only.
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set words [at_mean_arrival $clock]
  if {[llength $words] > 2} {
    say "reference register of $clock: [get_full_name [lindex $words end]]"
  }
}

# cells and pins of each level
set registers [all_registers -cells]
set top_registers {}
foreach lane $lanes {
  dict set lane_registers $lane {}
}
foreach cell $registers {
  set name [get_full_name $cell]
  set level ""
  foreach lane $lanes {
    if {[string first "$lane/" $name] == 0} {
      set level $lane
    }
  }
  if {$level eq ""} {
    lappend top_registers $cell
  } else {
    dict lappend lane_registers $level $cell
  }
}
foreach lane $lanes {
  set pins [get_pins -of_objects [get_cells $lane]]
  set inputs($lane) [lsearch -all -inline -not -exact [lmap pin $pins { expr {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk" ? $pin : ""} }] ""]
  set outputs($lane) [lsearch -all -inline -not -exact [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : ""} }] ""]
}
say "registers: [llength $top_registers] in the top level, [join [lmap lane $lanes { llength [dict get $lane_registers $lane] }] ", "] in the lanes"

# worst path of a selection, as {slack start end}, or {} where none is timed
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set clock [get_property $end endpoint_clock]
  list [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]] [expr {$clock eq "" ? "" : [get_name $clock]}]
}

proc show {found} {
  if {![llength $found]} {
    return "no path"
  }
  lassign $found slack start end
  format "%.1f ps, %s to %s" $slack $start $end
}

# whole design
set whole(setup) [worst max]
set whole(hold) [worst min]
foreach check {setup hold} {
  verdict "$check" [expr {[llength $whole($check)] && [lindex $whole($check) 0] >= 0}] [show $whole($check)]
}

# Cross-level paths pass a lane pin. Paths inside a lane start and end at its registers, and
# paths inside the top level start and end at its registers and ports.
set inside(top,setup) [worst max -from [concat [all_inputs] $top_registers] -to [concat [all_outputs] $top_registers]]
set inside(top,hold) [worst min -from [concat [all_inputs] $top_registers] -to [concat [all_outputs] $top_registers]]
say ""
say "lane                into setup  into hold  out setup  out hold  inside setup  inside hold"
foreach lane $lanes {
  foreach {check delay} {setup max hold min} {
    set into($lane,$check) [worst $delay -through $inputs($lane)]
    set from($lane,$check) [worst $delay -through $outputs($lane)]
    set inside($lane,$check) [worst $delay -from [dict get $lane_registers $lane] -to [dict get $lane_registers $lane]]
  }
  set row [format "%-18s" $lane]
  foreach key [list into($lane,setup) into($lane,hold) from($lane,setup) from($lane,hold) inside($lane,setup) inside($lane,hold)] {
    set found [set $key]
    append row [format " %11s" [expr {[llength $found] ? [format %.1f [lindex $found 0]] : "none"}]]
  }
  say $row
}
say ""

# worst of each kind over the four lanes
foreach check {setup hold} {
  set cross($check) {}
  set lane_inside($check) {}
  foreach lane $lanes {
    foreach found [list $into($lane,$check) $from($lane,$check)] {
      if {[llength $found] && (![llength $cross($check)] || [lindex $found 0] < [lindex $cross($check) 0])} {
        set cross($check) $found
      }
    }
    set found $inside($lane,$check)
    if {[llength $found] && (![llength $lane_inside($check)] || [lindex $found 0] < [lindex $lane_inside($check) 0])} {
      set lane_inside($check) $found
    }
  }
  verdict "cross-level $check" [expr {[llength $cross($check)] && [lindex $cross($check) 0] >= 0}] [show $cross($check)]
  verdict "inside lanes $check" [expr {[llength $lane_inside($check)] && [lindex $lane_inside($check) 0] >= 0}] [show $lane_inside($check)]
  verdict "inside top $check" [expr {[llength $inside(top,$check)] && [lindex $inside(top,$check) 0] >= 0}] [show $inside(top,$check)]
}

# Mean clock arrival over the registers of both levels, which flat port budgets count from, and
# over the top level's own, which its sign-off counts from. A port path of the top level reads
# later by the difference in flat timing.
proc mean_arrival {clock cells} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || ($cells ne "" && ![dict exists $cells [get_full_name $cell]])} continue
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}
}
set own [dict create]
foreach cell $top_registers {
  dict set own [get_full_name $cell] 1
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set shift($clock) [expr {[mean_arrival $clock ""] - [mean_arrival $clock $own]}]
  say [format "mean clock arrival of %s over both levels' registers: %+.1f ps from the top level's own" $clock $shift($clock)]
}

# Agreement with each level's sign-off run. Both read the same netlists and extraction, and the
# common clock path is credited back, so inner paths differ only by the slew at the lane's clock
# and port pins and by the register that the port budgets count from: 5 ps covers that.
set tolerance 5.0
proc signoff_worst {path check} {
  if {![file isfile $path]} {
    return [list "no report $path"]
  }
  set channel [open $path]
  set report [::json::json2dict [read $channel]]
  close $channel
  set key [format "%s_slack_%s_%s_ns" $check $::mode $::corner_name]
  if {![dict exists $report figures $key]} {
    return [list "no figure $key in $path"]
  }
  set text ""
  if {[dict exists $report checks slack items]} {
    foreach item [dict get $report checks slack items] {
      if {[dict get $item name] eq "$check/$::mode/$::corner_name"} {
        set text [dict get $item text]
      }
    }
  }
  if {![regexp {, (\S+) to ([^\s;]+)(;.*)?$} $text -> start end]} {
    return [list "no item $check/$::mode/$::corner_name with its path in $path"]
  }
  list "" [expr {1000.0 * [dict get $report figures $key]}] $start $end
}

foreach check {setup hold} {
  # the lane
  lassign [signoff_worst $::env(LANE_REPORT) $check] problem signed start end
  if {$problem ne ""} {
    verdict "lane agrees $check" 0 "can't judge: $problem"
  } elseif {![llength $lane_inside($check)]} {
    verdict "lane agrees $check" 0 "no flat path inside the lanes"
  } else {
    set flat [lindex $lane_inside($check) 0]
    set difference [expr {$flat - $signed}]
    # A worst path that starts or ends at a lane port is timed against the port budget, which
    # flat timing replaces by the top level, so the inner paths can only bound it from above.
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      verdict "lane agrees $check" [expr {$difference >= -$tolerance}] \
        [format "flat inside %.1f ps, signed off %.1f ps on a port path (%s to %s), at least %.1f ps expected" $flat $signed $start $end [expr {$signed - $tolerance}]]
    } else {
      verdict "lane agrees $check" [expr {abs($difference) <= $tolerance}] \
        [format "flat inside %.1f ps, signed off %.1f ps, %+.1f ps (within %.0f)" $flat $signed $difference $tolerance]
    }
  }

  # the top level, whose paths to and from a lane pin go through the lane's Liberty model
  lassign [signoff_worst $::env(TOP_REPORT) $check] problem signed start end
  set lane_pin {^g_lane\[[0-9]\]\.u_lane/[^/]+$}
  if {$problem ne ""} {
    verdict "top agrees $check" 0 "can't judge: $problem"
  } else {
    set kind [expr {[regexp $lane_pin $start] || [regexp $lane_pin $end] ? "cross-level" : "inside top"}]
    set found [expr {$kind eq "cross-level" ? $cross($check) : $inside(top,$check)}]
    if {![llength $found]} {
      verdict "top agrees $check" 0 "no flat $kind path"
    } else {
      # a path from an input port gains the shift of the budgets' reference, one to an output loses it
      set correction 0.0
      set clock [lindex $found 3]
      if {[info exists shift($clock)]} {
        set correction [expr {([string first / $start] < 0 ? $shift($clock) : 0.0) - ([string first / $end] < 0 ? $shift($clock) : 0.0)}]
      }
      set difference [expr {[lindex $found 0] + $correction - $signed}]
      verdict "top agrees $check" [expr {abs($difference) <= $tolerance}] \
        [format "flat %s %.1f ps%s, signed off %.1f ps (%s to %s), %+.1f ps (within %.0f)" $kind [lindex $found 0] \
          [expr {$correction != 0.0 ? [format " (%+.1f ps for the budgets' reference)" $correction] : ""}] $signed $start $end $difference $tolerance]
    }
  }
}

# Skew at the port registers across the levels: each lane register on a port path against the
# mean clock arrival at the top's registers at the other ends of that lane's port paths, held
# to sign-off's port-skew rule on ASAP7 (5% of the period, at least 30 ps).
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc in_lane {lane pin} {
  expr {[string first "$lane/" [get_full_name $pin]] == 0}
}

set data_ports {feed_* dec_* seg_* busy}
if {$mode eq "shift"} {
  lappend data_ports scan_in* scan_out*
}
set period [get_property [get_clocks clk] period]
set limit [expr {max(0.05 * $period, 30.0)}]
set skew_faults {}
set worst_skew 0.0
foreach lane $lanes {
  set lane_ends [dict create]
  set top_ends [dict create]
  foreach pin [concat $inputs($lane) $outputs($lane)] {
    set name [get_property $pin name]
    set data 0
    foreach pattern $data_ports {
      if {[string match $pattern $name]} {
        set data 1
      }
    }
    if {!$data} continue
    if {[get_property $pin direction] eq "input"} {
      set near [get_fanout -from $pin -endpoints_only -flat]
      set far [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set near [get_fanin -to $pin -startpoints_only -flat]
      set far [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $near {
      set clock [clock_pin $end]
      if {$clock ne "" && [in_lane $lane $clock]} {
        dict set lane_ends [get_full_name $clock] $clock
      }
    }
    foreach end $far {
      set clock [clock_pin $end]
      if {$clock ne "" && ![in_lane $lane $clock]} {
        dict set top_ends [get_full_name $clock] $clock
      }
    }
  }
  if {![dict size $lane_ends] || ![dict size $top_ends]} {
    lappend skew_faults "$lane has [dict size $lane_ends] lane and [dict size $top_ends] top registers on its port paths"
    continue
  }
  set top_times [lmap clock [dict values $top_ends] { clock_arrival $clock }]
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  set lane_worst 0.0
  set lane_worst_pin ""
  foreach {name clock} $lane_ends {
    set gap [expr {abs([clock_arrival $clock] - $top_mean)}]
    if {$gap >= $lane_worst} {
      set lane_worst $gap
      set lane_worst_pin $name
    }
  }
  say [format "port registers of %s: %d in the lane, %d in the top at %.1f ps mean; worst %.1f ps at %s" \
    $lane [dict size $lane_ends] [dict size $top_ends] $top_mean $lane_worst $lane_worst_pin]
  set worst_skew [expr {max($worst_skew, $lane_worst)}]
  if {$lane_worst > $limit} {
    lappend skew_faults [format "%s %.1f ps at %s" $lane $lane_worst $lane_worst_pin]
  }
}
verdict "port skew across levels" [expr {![llength $skew_faults]}] \
  [expr {[llength $skew_faults] ? [join $skew_faults "; "] : [format "%.1f ps at most, limit %.1f ps" $worst_skew $limit]}]

# full paths: the worst cross-level paths into and out of the lanes, and the worst overall
set paths $out.paths.txt
file delete $paths
set all_inputs [concat {*}[lmap lane $lanes { set inputs($lane) }]]
set all_outputs [concat {*}[lmap lane $lanes { set outputs($lane) }]]
foreach delay {max min} {
  report_checks -path_delay $delay -through $all_inputs -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 >> $paths
  report_checks -path_delay $delay -through $all_outputs -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 >> $paths
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1 >> $paths
}
say "full paths: $paths"
finish
