# Shared set-up of the layout stages

source [file join $::env(SETUP_DIR) setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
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
  link_design hurley_sova
}

proc read_stage {stage} {
  read_libraries ss
  read_db [file join $::flow_dir $stage.odb]
}

proc save_stage {stage} {
  write_db [file join $::flow_dir $stage.odb]
  write_def [file join $::flow_dir $stage.def]
}

# Constraints for the layout
# The functional constraints hold scan_en and test_mode at 0. The layout leaves them free so
# that shift and reset-bypass paths are buffered and hold-repaired too. Both modes of sign-off
# hold the two constant, and the tester changes them at the shift clock, so their setup at the
# core period is dropped; else repair spends thousands of buffers on the scan enable tree.
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  source $::setup(rc_script)
  set_dont_use $::setup(dont_use)
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
