# Hurley-SOVA timing views (ps, fF)
# The block's timing models are written with this file: the functional clocks and mode of
# func.sdc on the built clock tree, and nothing that belongs to the block's surroundings. Port
# budgets, drivers, loads, uncertainty and on-chip variation are set by the level that places the
# block, so they stay out of the models (a driving cell here would be counted into every arc).

create_clock -name clk -period 892.8 [get_ports clk]
create_clock -name aclk -period 1785.6 [get_ports aclk]
set_propagated_clock [all_clocks]

# Scan shift and the reset bypass are off in the functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]
