# The top level's timing at each lane pin, with the lane as its Liberty model (sta)

source [file join $::env(SETUP_DIR) setup.tcl]
foreach lib [concat $setup(libs_$::env(CORNER)) [list $::env(LANE_LIB)]] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design hurley_sova
if {$::env(TOP_SPEF) ne "none"} {
  read_spef $::env(TOP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set out [open $::env(OUT) w]
puts $out "period\t[get_property [get_clocks clk] period]"
foreach lane [lsort [lmap cell [get_cells -filter "ref_name == sova_lane" *] { get_full_name $cell }]] {
  foreach pin [get_pins -of_objects [get_cells $lane]] {
    set row [list pin $lane [get_property $pin name] [get_property $pin direction]]
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall
                      slack_min_rise slack_min_fall slack_max_rise slack_max_fall} {
      lappend row [get_property $pin $property]
    }
    puts $out [join $row "\t"]
  }
}
close $out
