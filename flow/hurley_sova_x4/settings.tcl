# Layout settings of hurley_sova_x4, by stage

# clocks of the stage reports
set timing(clocks) {clk aclk}

# lane views
# LANE_VIEW_DIR names the lane's views, build/x4/lane/views unless make passes another folder
# (the stand-in abstract before the lane has its own). Its Liberty is read where it exists.
set lane(master) sova_lane
set lane(views) [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/x4/lane/views"}]
lappend setup(macro_lefs) [file join $lane(views) sova_lane.lef]
# The layout times the lanes at SS by a copy of their model whose arcs are held to the lane's
# port budgets (lane_budget_model.py, LANE_BUDGET_LIB), so that repair keeps the paths to the
# lanes within them. Sign-off and the checks read the lane's own model.
foreach corner {ss tt ff} {
  set lane_lib [file join $lane(views) sova_lane_$corner.lib]
  if {$corner eq "ss" && [info exists ::env(LANE_BUDGET_LIB)] && $::env(LANE_BUDGET_LIB) ne ""} {
    set lane_lib $::env(LANE_BUDGET_LIB)
  }
  if {[file exists $lane_lib]} {
    lappend setup(libs_$corner) $lane_lib
  }
}

# floorplan
set floorplan(utilization) 0.62
set floorplan(aspect) 6.0

# Outline frozen from the first synthesis of both levels: 15,711 um2 of cells with scan (four
# lanes and the top level) and 9,370 um2 of SRAM at 62% and 6:1 give a core of 9,127 sites by
# 304 rows (492.858 x 82.080 um).
set floorplan(frozen_rows) 304
set floorplan(frozen_sites) 9127
set floorplan(core_space) 2.16

# strip from west to east: west column, lanes 0 and 1, hub, lanes 2 and 3
# The lane's core is 267 rows, and its own margin of a row at each edge makes its outline 269
# rows. That leaves 35 of the 304 rows (9.45 um) for the channel, which its global route found
# enough.
set floorplan(west_column) 6.0
set floorplan(channel_rows) 35
set floorplan(lane_gap) 0.2
# Lane origins are multiples of 0.432 um, the common multiple of the site (0.054) and the M5
# track pitch (0.048), so that the lane's north pins land on the top's tracks in R0 and MY.
set floorplan(lane_step) 0.432
set floorplan(lane_pattern) {^g_lane\\?\[([0-9]+)\\?\]\.}
set floorplan(mirrored_lanes) {2 3}
set floorplan(halo) 2.0
set floorplan(channel) 12.0
set floorplan(stack_gap) 2.0
set floorplan(macro_step) 2.16
set floorplan(bank_master) fakeram7_128x64
set floorplan(axi_synchronizer) {^u_axi_reset\.sync_stage}
set floorplan(scan_stages) {^lane_scan_(in|out)_stage}
set floorplan(table_master) fakeram_256x64

# pins
set pins(north) {smp_* clk rst_n}
set pins(south) {ref_* vrd_*}
set pins(west) {s_axi_* aclk aresetn scan_* test_mode}
# At 7 M4 tracks apiece (0.336 um) the 239 west pins fill the 86.4 um west edge.
set pins(min_distance) 7

# taps
set taps(distance) 25

# power grid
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
set grid(m8_width) 1.6
set grid(m8_pitch) 6.0
set grid(m9_width) 1.6
set grid(m9_pitch) 10.0
set grid(m6_m7_cut_pitch) 0.078
set grid(m7_m8_cut_pitch) 0.078
set grid(m8_m9_cut_pitch) 0.114

# placement
# Repair after the tree hung a gate straight on vrd_ready, past its port buffer, which the
# sign-off command's electrical check fails.
set place(hold_port_nets) 1
set place(density) 0.75
set place(seed) 1

# scan
# The top's own flops take chains 0 to 15. The ports above them reach the lanes' own chains
# through the RTL and are left alone.
set scan(chains) 16
set scan(domains) {clk aclk}
set scan(synchronizers) {^u_(core|axi)_reset\.}
set scan(enable) scan_en
set scan(input) scan_in
set scan(output) scan_out
set scan(free_ports) {scan_en test_mode}
# The lanes' scan stages are links of the lanes' chains and are not swapped.
set scan(plain) {^lane_scan_(in|out)_stage}

# clock tree
set cts(sram_lead) 50.0
# The lanes' lead is taken from the lane's views (lanes.tcl). The tree aims 15 ps short of it,
# below the least growth that routing gave a lane on the first full pass (19 ps), and the ECO
# stage adds delay at each lane's pin until the routed lead is within cts(lead_tolerance). The
# smallest clock buffer at a lane's pin adds about 19 ps at SS, so a lane within half of that is
# left as routed.
set cts(lead_drift) 15.0
set cts(lead_tolerance) 10.0
set cts(lane_data_pins) {^(feed_|dec_|seg_|busy)}
set cts(max_root_buffers) 8
# aclk's tree is delayed until its registers sit within half a root buffer of clk's
set cts(balance_tolerance) 12.0
set cts(hold_margin) 10.0
set cts(ndr) half

# routing
set route(adjustment) 0.2
# The design repair at global route broke no limit here, but it sharpened the edges of 5,873
# nets into or over the lanes and SRAMs with 5,728 buffers. On the west pins' nets it stacked up
# to eight of them, which cost the port paths up to 130 ps, so it is left out.
set route(design_repair) 0
set route(hold_margin) 5.0
set route(port_hold_margin) 30.0
# The hold cells of the global route's repair left clk 19.6 ps short on the sample input paths,
# which the ECO stage then repaired after detailed routing; repaired here, with the ECO stage's
# margin, the routed design starts nearer to sign-off.
set route(setup_margin) 20.0
# cut resistances in ohms that sign-off sets before its extraction
set route(cut_ohms) {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
