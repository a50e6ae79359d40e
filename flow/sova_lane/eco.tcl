# ECO settings of sova_lane (ps, and percent of the limits)

# margins
# The repair times rerouted nets on estimates until the next extraction, so setup keeps 5 ps.
# Input paths keep 15 ps beyond the hold margin, as in release 1.0, because sign-off picks the
# reference register of the port budgets at each corner alone.
set eco(setup_margin) 5.0
set eco(hold_margin) 5.0
set eco(input_hold_margin) 20.0
set eco(slew_margin) 0
set eco(cap_margin) 0

# rounds
set eco(delay_cell_passes) 3
set eco(antenna_passes) 2
