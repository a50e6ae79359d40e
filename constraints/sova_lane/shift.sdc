# sova_lane scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 54 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# every port, within the tester's half of the shift period
# scan_en stays free and is timed from the tester at the shift clock, since its buffer tree
# switches every scan mux between shift and capture.
set inputs [get_ports {feed_valid feed_kind* feed_index* feed_first feed_data* rst_n scan_en scan_in*}]
set_input_delay {*}$clk_edge -max 5000 $inputs
set_input_delay {*}$clk_edge -min 0 $inputs
set_output_delay {*}$clk_edge -max 5000 [all_outputs]
set_output_delay {*}$clk_edge -min 0 [all_outputs]
