# sova_lane functional mode (ps, fF)
# The lane's ports meet registers of the top level on both sides. Each budget is the time that
# the top level takes outside the lane, counted from the mean clock arrival at the lane's
# registers. The budgets are derived by pin group from the top level's routed layout in the
# specification (Timing across the levels), and signoff/sova_lane.toml holds the same values.

# clock
create_clock -name clk -period 892.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# feed from the top level's feed stages
set_input_delay {*}$clk_edge -max 400 [get_ports {feed_valid feed_kind* feed_index* feed_first}]
set_input_delay {*}$clk_edge -min 0 [get_ports {feed_valid feed_kind* feed_index* feed_first}]
set_input_delay {*}$clk_edge -max 430 [get_ports {feed_data*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {feed_data*}]

# credits to the feed stages
set_output_delay {*}$clk_edge -max 490 [get_ports {feed_credit busy}]
set_output_delay {*}$clk_edge -min -10 [get_ports {feed_credit busy}]

# decisions and segment marks to the result stages
set_output_delay {*}$clk_edge -max 400 [get_ports {dec_* seg_*}]
set_output_delay {*}$clk_edge -min -50 [get_ports {dec_* seg_*}]

# synchronized reset and scan enable from the top level
set_input_delay {*}$clk_edge -max 400 [get_ports {rst_n scan_en}]
set_input_delay {*}$clk_edge -min 0 [get_ports {rst_n scan_en}]

# scan chains from and to the top level's chain registers in its west column
set_input_delay {*}$clk_edge -max 590 [get_ports {scan_in*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in*}]
set_output_delay {*}$clk_edge -max 660 [get_ports {scan_out*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out*}]
