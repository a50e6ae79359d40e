# sova_lane timing views (ps, fF)
# The lane's timing models are written with this file: the functional clock and mode on the
# built clock tree, and nothing that belongs to the top level. Budgets, drivers, loads,
# uncertainty and on-chip variation are set by the top level, so they stay out of the models
# (a driving cell here would be counted into every arc).

create_clock -name clk -period 892.8 [get_ports clk]
set_propagated_clock [all_clocks]

# scan_en stays free, so that the models hold the shift paths as well as the functional ones.
# The top level's modes set it.
