# Hand-off views of the routed block, one corner a session
# A session with several corners loaded gives the fast view the slow corner's delays, so each
# corner's timing model is written by a session of its own (CORNER = ss, tt or ff). The abstract
# LEF does not depend on the corner and is written with the slow one.

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Early views (VIEW_STAGE, a placed or clock-tree stage) are timed on placement estimates.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "8_eco"}]
read_libraries $corner
read_db [file join $flow_dir $stage.odb]
if {$stage eq "8_eco"} {
  read_spef [file join $flow_dir 8_eco.spef]
} else {
  read_wire_rc
  estimate_parasitics -placement
}
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name ${top}_$corner -cell_name $top \
  [file join $view_dir ${top}_$corner.lib]

# clock insertion at the registers on the data ports, from which the level above sets its lead
if {[info exists views(port_patterns)]} {
  set port_clocks [dict create]
  foreach port [get_ports $views(port_patterns)] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      if {[catch {get_cells -of_objects $end} cell]} continue
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
          dict set port_clocks [get_full_name $pin] $pin
        }
      }
    }
  }
  set late [lsort -real [lmap pin [dict values $port_clocks] { get_property $pin arrival_max_rise }]]
  set report [open [file join $view_dir ${top}_${corner}_clock.txt] w]
  puts $report [format "port_registers %d late_min %.1f late_max %.1f late_mid %.1f" [llength $late] \
    [lindex $late 0] [lindex $late end] [expr {([lindex $late 0] + [lindex $late end]) / 2.0}]]

  # The port budgets count from the mean clock arrival at every register, with the clock port
  # driven as in the block's own modes. The driving cell is set only after the model is written.
  set_driving_cell -lib_cell $views(clock_driver) -pin Y [get_ports $views(clock_port)]
  set arrivals [lmap pin [all_registers -clock_pins] {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }]
  puts $report [format "registers %d mean %.1f" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $report
}
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $top.lef]
  if {[info exists views(supply_layer)]} {
    exec python3 [file join $flow_home abstract_obstructions.py] --lef [file join $view_dir $top.lef] \
      --layers {*}$views(obstructed_layers) --supply-layer $views(supply_layer) \
      --spacing $views(supply_spacing) >@ stdout 2>@ stderr
  }
}
