# Hurley-SOVA functional mode (ps, fF)

# clocks
create_clock -name clk -period 892.8 [get_ports clk]
create_clock -name aclk -period 1785.6 [get_ports aclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 54 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Scan shift and the reset bypass are off in this mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set aclk_edge [at_mean_arrival aclk]

# sample port
set_input_delay {*}$clk_edge -max 330 [get_ports {smp_valid smp_data* smp_track* smp_seq* smp_first}]
set_input_delay {*}$clk_edge -min 0 [get_ports {smp_valid smp_data* smp_track* smp_seq* smp_first}]
set_output_delay {*}$clk_edge -max 330 [get_ports smp_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports smp_ready]

# reference port
set_input_delay {*}$clk_edge -max 360 [get_ports {ref_valid ref_data* ref_track* ref_seq* ref_first}]
set_input_delay {*}$clk_edge -min 0 [get_ports {ref_valid ref_data* ref_track* ref_seq* ref_first}]
set_output_delay {*}$clk_edge -max 360 [get_ports ref_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports ref_ready]

# verdict port
set_input_delay {*}$clk_edge -max 400 [get_ports vrd_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports vrd_ready]
set_output_delay {*}$clk_edge -max 400 [get_ports {vrd_valid vrd_data*}]
set_output_delay {*}$clk_edge -min 0 [get_ports {vrd_valid vrd_data*}]

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$aclk_edge -max 890 $axi_inputs
set_input_delay {*}$aclk_edge -min 0 $axi_inputs
set_output_delay {*}$aclk_edge -max 890 $axi_outputs
set_output_delay {*}$aclk_edge -min 0 $axi_outputs

# resets and test controls
set_input_delay {*}$clk_edge -max 330 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$clk_edge -min 0 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$aclk_edge -max 330 [get_ports aresetn]
set_input_delay {*}$aclk_edge -min 0 [get_ports aresetn]

# scan chains
source [file join [file dirname [info script]] netlist_trace.tcl]
foreach {port clock} [scan_port_clocks] {
  set edge [expr {$clock eq "aclk" ? $aclk_edge : $clk_edge}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$edge -max 330 $port
    set_input_delay {*}$edge -min 0 $port
  } else {
    set_output_delay {*}$edge -max 330 $port
    set_output_delay {*}$edge -min 0 $port
  }
}

# asynchronous resets
foreach port {rst_n aresetn} {
  set first_stage [async_reset_pins $port]
  # The reset asserts at the synchronizer's clear pins without a clock, so the wire to them
  # gets a bound of one core period in place of a recovery check.
  set_max_delay 892.8 -ignore_clock_latency -from [get_ports $port] -to $first_stage
  # The release passes the synchronizer's two stages, so no removal check applies there.
  set_false_path -hold -from [get_ports $port] -to $first_stage
}
