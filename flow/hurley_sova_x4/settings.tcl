# Layout settings of hurley_sova_x4, by stage

# floorplan
set floorplan(utilization) 0.62
set floorplan(aspect) 6.0

# Outline frozen from the first synthesis of both levels: 15,711 um2 of cells with scan (four
# lanes and the top level) and 9,370 um2 of SRAM at 62% and 6:1 give a core of 9,127 sites by
# 304 rows (492.858 x 82.080 um).
set floorplan(frozen_rows) 304
set floorplan(frozen_sites) 9127
set floorplan(core_space) 2.16
