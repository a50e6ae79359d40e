# Global route, repair on routed estimates

source [file join [file dirname [info script]] common.tcl]
read_stage_corners 5_cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $setup(router_layers) -] -clock [join $setup(clock_layers) -]
set_global_routing_layer_adjustment [join $setup(router_layers) -] $route(adjustment)

# first route
global_route -congestion_report_file [file join $report_dir 6_grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing 6_grt_first

# repair, then the touched nets again
# A block can leave out the design repair here (route(design_repair) 0). The ECO stage still
# repairs every limit that the routes break.
global_route -start_incremental
if {![info exists route(design_repair)] || $route(design_repair)} {
  repair_design
}
repair_timing -setup -skip_pin_swap
unset_dont_use [lsearch -all -inline $setup(hold_cells) HB*]
repair_timing -hold -hold_margin $route(hold_margin) -skip_pin_swap

# hold from the input ports
# Sign-off picks the reference register of the port budgets at each corner alone, and found the
# scan inputs' hold at FF 15 ps tighter than this two-corner session. Each input path short of
# the port margin gets a delay cell at its end.
set delay_cell [lindex [lsearch -all -inline $setup(hold_cells) HB2*] 0]
for {set pass 0} {$pass < 3} {incr pass} {
  set short [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner ff \
    -group_path_count 10000 -slack_max $route(port_hold_margin)]
  if {![llength $short]} break
  foreach path $short {
    insert_buffer -buffer_cell $delay_cell -load_pins [list [get_full_name [$path pin]]]
  }
  estimate_parasitics -global_routing
}
set_dont_use [lsearch -all -inline $setup(hold_cells) HB*]

# setup again after the hold cells
# Hold repair and the delay cells at the inputs lengthen some setup paths that the setup repair
# above had left met. A block that sets route(setup_margin) repairs those again, keeping the
# delay cells in place.
if {[info exists route(setup_margin)]} {
  repair_timing -setup -setup_margin $route(setup_margin) -skip_pin_swap -skip_buffer_removal
}
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 6_grt_congestion.rpt]
check_placement -verbose

# estimate, rescaled for the neighbours
# One value per layer can't follow what lies next to each wire, so the capacitance model, fitted to
# sign-off's extraction, rescales each net by the demand around its route. The stage is timed on the
# rescaled files, and the correlation check compares them.
write_guides [file join $flow_dir 6_grt.guide]
set clock_nets [open [file join $flow_dir 6_grt_clock_nets.txt] w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clock_nets [$net getName]
  }
}
close $clock_nets
estimate_parasitics -global_routing -spef_file [file join $flow_dir 6_grt_estimate.spef]
exec python3 [file join $flow_home capacitance_model.py] apply --model [file join $block_dir capacitance_model.txt] \
  --guides [file join $flow_dir 6_grt.guide] --clock-nets [file join $flow_dir 6_grt_clock_nets.txt] \
  --tech-lef $setup(tech_lef) --units [[ord::get_db_block] getDbUnitsPerMicron] \
  --spef-in [file join $flow_dir 6_grt_estimate_ss.spef] [file join $flow_dir 6_grt_estimate_ff.spef] \
  --spef-out [file join $flow_dir 6_grt_ss.spef] [file join $flow_dir 6_grt_ff.spef] >@ stdout 2>@ stderr
read_spef -corner ss [file join $flow_dir 6_grt_ss.spef]
read_spef -corner ff [file join $flow_dir 6_grt_ff.spef]

# reports
report_stage_timing 6_grt
set antennas [check_antennas -report_file [file join $report_dir 6_grt_antenna.txt]]
set summary [open [file join $report_dir 6_grt_summary.txt] a]
puts $summary "antenna violations $antennas"
close $summary
report_design_area

save_stage 6_grt
