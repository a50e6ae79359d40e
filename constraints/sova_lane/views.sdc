# sova_lane timing views (ps, fF)
# The lane's timing models are written with this file: the functional clock and mode on the
# built clock tree and the lane's on-chip variation, and nothing that belongs to the top level.
# Budgets, drivers, loads and uncertainty are set by the top level, so they stay out of the
# models (a driving cell here would be counted into every arc).

create_clock -name clk -period 892.8 [get_ports clk]
set_propagated_clock [all_clocks]

# scan_en stays free, so that the models hold the shift paths as well as the functional ones.
# The top level's modes set it.

# on-chip variation inside the lane
# The timer writes a model's setup and hold arcs with the derates in force, and its delay arcs
# without them, and the top level derates only the delay arcs. A model written without derates
# therefore left 5% of the lane's own path out of its setup arcs (62 ps on the scan enable tree
# at SS), so the lane's derates are set here as in its own modes.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
