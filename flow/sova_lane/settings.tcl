# Layout settings of sova_lane, by stage

# stage reports
set timing(clocks) {clk}
set timing(held_ports) {scan_en}
# The add-compare-select recursion, and the traceback step from a bank's read data through the
# decision select into a pointer's state, must each close in one cycle.
set timing(paths) {
  acs {list -from [get_cells path_metric*] -to [get_cells path_metric*]}
  traceback {list -through [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name =~ rd_out*"] \
    -to [get_cells {u_trace.* u_decode.*}]}
}

# floorplan
# The outline is fixed by the four-lane strip: the lane takes 1,700 sites of its width and the
# rows under the top level's channel. The channel's height may still move by a few rows.
set floorplan(utilization) 0.72
set floorplan(aspect) 1.27
set floorplan(frozen_rows) 267
set floorplan(frozen_sites) 1700
# Margins west, south, east and north, in whole sites and rows, so that the die stays on the top
# level's site and row grid. The north margin keeps the pins clear of the core's straps, the
# west and east ones keep the wires of two abutting lanes apart, and the south one keeps the
# lowest rail and the ends of the straps inside the die.
set floorplan(margins) {0.216 0.27 0.216 0.27}
set floorplan(halo) 2.0
set floorplan(channel) 12.0
set floorplan(stack_gap) 2.0
# The upper banks stand a multiple of 2.16 um above the lower ones, the least common multiple of
# the row height (0.27) and the M4 track pitch (0.048), as in release 1.0.
set floorplan(macro_step) 2.16

# pins
set pins(north) {scan_out* scan_in* scan_en rst_n dec_* seg_* busy clk feed_credit feed_valid feed_first
  feed_kind* feed_index* feed_data*}
set pins(min_distance) 2
set pins(spread) 1.05

# taps
set taps(distance) 25

# power grid
# Straps end at M7, which holds the block's supply pins.
set grid(top_layer) M7
set grid(rail_width) 0.018
set grid(m5_width) 0.12
set grid(m5_pitch) 5.4
set grid(m5_offset) 0.3
set grid(m6_width) 0.288
set grid(m6_pitch) 5.4
set grid(m6_offset) 0.513
set grid(sram_m5_pitch) 2.7
set grid(sram_halo) 1.0
set grid(m7_width) 0.544
set grid(m7_pitch) 5.4
set grid(m7_offset) 1.35
set grid(m6_m7_cut_pitch) 0.078

# placement
set place(density) 0.74
set place(seed) 1

# scan
set scan(chains) 12
set scan(domains) {clk}
set scan(synchronizers) {}
set scan(enable) scan_en
set scan(input) scan_in
set scan(output) scan_out
set scan(free_ports) {scan_en}
set scan(edge) north
# Each chain opens and closes on flops by the scan pins, because the top level times the scan
# ports in its functional mode across the channel.
set scan(ends_by_pins) 1

# clock tree
set cts(sram_lead) 50.0
set cts(hold_margin) 10.0
set cts(ndr) half

# routing
set route(adjustment) 0.2
set route(hold_margin) 5.0
set route(port_hold_margin) 30.0
# cut resistances in ohms that sign-off sets before its extraction
set route(cut_ohms) {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# views
# The abstract blocks M1 to M7 over the whole lane but for the M7 supply straps, so that the top
# level's M8 mesh can drop onto them.
set views(obstructed_layers) {M1 M2 M3 M4 M5 M6 M7}
set views(supply_layer) M7
set views(supply_spacing) 0.032
# The top level clocks each lane's pin ahead of its own registers by the insertion delay at the
# registers on the data ports, which the views report.
set views(port_patterns) {feed_* dec_* seg_* busy}
set views(clock_port) clk
set views(clock_driver) BUFx2_ASAP7_75t_R
