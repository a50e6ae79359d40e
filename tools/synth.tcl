# Synthesis with gatesyn at the slow corner

set setup_dir $env(SETUP_DIR)
set out_dir $env(SYNTH_DIR)
set sdc_file $env(SYNTH_SDC)
source [file join $setup_dir setup.tcl]
file mkdir $out_dir
set_thread_count $env(THREADS)

# libraries
read_liberty -dont_use $setup(synth_dont_use) {*}$setup(libs_ss)
read_lef {*}$setup(tech_lef) {*}$setup(cell_lefs) {*}$setup(macro_lefs)
set_tie_cells -high $setup(tie_high) -low $setup(tie_low)

# Port budgets count from the mean clock arrival at the registers, so ports see no tree.
set_layout_estimate -figures {latency 0}

# registers stay as written
# Keep every register of the RTL, constant and equal ones too, so that the netlist pairs with
# the RTL register by register in equivalence and structure checks. The registers take the names
# that an elaboration of the RTL by Yosys with slang gives them (register_names.txt), and bits of
# unpacked arrays are named as slang names them, so that checks which pair registers by name
# find every one.
set_design_rules -same_polarity
set_register_policy -like $env(REGISTER_NAMES) keep
set_keep_registers

# design
set sources {}
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list
set parameters {}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
# A hardened partition stays an instance of its module, built by its own run.
set blackboxes {}
foreach module [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $env(TOP) -arrays bits {*}$parameters {*}$blackboxes {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $sdc_file
# Aim 5% beyond the layout's late derate, for what placement loses on wires.
set_timing_derate -late 1.10 -cell_delay
# An always-enabled gate would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
# library cells that the RTL places for their structure (SYNTH_DONT_TOUCH, instance patterns)
if {[info exists env(SYNTH_DONT_TOUCH)] && $env(SYNTH_DONT_TOUCH) ne ""} {
  set_dont_touch [get_cells -hierarchical $env(SYNTH_DONT_TOUCH)]
}

# inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort $env(SYNTH_EFFORT) -stages [file join $out_dir stages]

# results
report_results > [file join $out_dir report_results.txt]
report_cell_usage > [file join $out_dir cell_usage.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 -digits 1 > [file join $out_dir paths.txt]
write_netlist [file join $out_dir $env(TOP).v]
