# hurley_sova_x4 timing views (ps, fF)
# The four-lane block's timing models are written with this file: the functional clocks and mode
# of func.sdc on the built clock tree and the block's on-chip variation, and nothing that belongs
# to the block's surroundings. Port budgets, drivers, loads and uncertainty are set by the level
# that places the block, so they stay out of the models (a driving cell here would be counted
# into every arc).

create_clock -name clk -period 892.8 [get_ports clk]
create_clock -name aclk -period 1785.6 [get_ports aclk]
set_propagated_clock [all_clocks]

# Scan shift and the reset bypass are off in the functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# on-chip variation, as in func.sdc
# The timer writes a model's setup and hold arcs with the derates in force, and its delay arcs
# without them, so the block's own derates are set here as in its functional mode. The lanes are
# timed by their own models, whose setup and hold arcs already hold the lane's derates.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
