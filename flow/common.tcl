# Shared set-up of the layout stages

source [file join $::env(SETUP_DIR) setup.tcl]
set flow_home [file dirname [info script]]
set block_dir $::env(BLOCK_DIR)
set top $::env(TOP)
source [file join $block_dir settings.tcl]
set flow_dir $::env(FLOW_DIR)
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

proc read_libraries {corner} {
  foreach lib $::setup(libs_$corner) {
    read_liberty $lib
  }
}

proc read_design {} {
  foreach lef [concat $::setup(tech_lef) $::setup(cell_lefs) $::setup(macro_lefs)] {
    read_lef $lef
  }
  read_libraries ss
  read_verilog $::env(NETLIST)
  link_design $::top
}

proc read_stage {stage} {
  read_libraries ss
  read_db [file join $::flow_dir $stage.odb]
}

# slow and fast corners in one session, for setup and hold repair after the tree
proc read_stage_corners {stage} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::setup(libs_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db [file join $::flow_dir $stage.odb]
}

proc save_stage {stage} {
  write_db [file join $::flow_dir $stage.odb]
  write_def [file join $::flow_dir $stage.def]
}

# Constraints for the layout
# The functional constraints hold the scan controls (scan(free_ports)) at 0. The layout leaves
# them free so that shift and reset-bypass paths are buffered and hold-repaired too. Both modes
# of sign-off hold them constant, and the tester changes them at the shift clock, so their setup
# at the core period is dropped; else repair spends thousands of buffers on the scan enable tree.
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports $::scan(free_ports)]
  set_false_path -setup -from [get_ports $::scan(free_ports)]
  read_wire_rc
  set_dont_use $::setup(dont_use)
}

# The block's fitted layer values replace the platform's where the fit exists.
proc read_wire_rc {} {
  source $::setup(rc_script)
  set fit [file join $::block_dir layer_rc.tcl]
  if {[file exists $fit]} {
    source $fit
  }
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# test controls that sign-off's functional mode holds at 0
proc held_ports {} {
  if {[info exists ::timing(held_ports)]} {
    return [get_ports $::timing(held_ports)]
  }
  get_ports {scan_en test_mode}
}

# setup at the slow corner and hold at the fast one, by clock, with the worst paths
# The reports hold the test controls at 0 as sign-off's functional mode does, so that the
# stage's WNS compares with the signed-off one. The case analysis is taken off again afterwards,
# because repair must still see the shift and reset-bypass paths.
proc report_stage_timing {stage} {
  set_case_analysis 0 [held_ports]
  set summary [open [file join $::report_dir ${stage}_summary.txt] w]
  foreach clock $::timing(clocks) {
    set setup_ends [find_timing_paths -path_group $clock -path_delay max -corner ss -group_path_count 100000 -slack_max 0]
    set total 0.0
    foreach end $setup_ends {
      set total [expr {$total + [$end slack]}]
    }
    set hold_ends [find_timing_paths -path_group $clock -path_delay min -corner ff -group_path_count 100000 -slack_max 0]
    set worst [lindex [find_timing_paths -path_group $clock -path_delay max -corner ss] 0]
    set hold [lindex [find_timing_paths -path_group $clock -path_delay min -corner ff] 0]
    puts $summary [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  failing %5d  hold WNS %6.1f ps  failing %5d" $clock \
      [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $total] [llength $setup_ends] \
      [sta::time_sta_ui [$hold slack]] [llength $hold_ends]]
  }
  set srams [get_cells -filter "ref_name =~ fakeram*"]
  set sram_hold [lindex [find_timing_paths -to [get_pins -of_objects $srams -filter "direction == input"] \
    -path_delay min -corner ff] 0]
  puts $summary [format "SRAM inputs hold WNS %.1f ps" [sta::time_sta_ui [$sram_hold slack]]]
  close $summary
  set setup_report [file join $::report_dir ${stage}_setup.txt]
  set hold_report [file join $::report_dir ${stage}_hold.txt]
  file delete $setup_report $hold_report
  foreach clock $::timing(clocks) {
    report_checks -path_group $clock -path_delay max -corner ss -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $setup_report
    report_checks -path_group $clock -path_delay min -corner ff -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $hold_report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $::report_dir ${stage}_electrical.txt]
  unset_case_analysis [held_ports]
  exec cat [file join $::report_dir ${stage}_summary.txt] >@ stdout
}
