# Settings of release 1.1's functional ECO (ps)

# margins
# The targets keep setup and hold within 5 ps of release 1.0's signed-off +14.2 and +9.2 ps.
# Repair sees both corners in one session, whose port budgets count from another register
# than sign-off's, so it aims a few picoseconds past those targets.
set eco(setup_margin) 15.0
set eco(hold_margin) 10.0

# rounds
set eco(antenna_passes) 2
set eco(repair_rounds) 3

# New cells are few, so repair may spend area on them: 1% of the period is worth 20% of
# the area that a repair adds.
set eco(area_per_period) 20
