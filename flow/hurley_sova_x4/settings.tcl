# Layout settings of hurley_sova_x4, by stage

# floorplan
set floorplan(utilization) 0.62
set floorplan(aspect) 6.0
set floorplan(core_space) 2.16
