# Placement: global placement, scan stitch, repair and legal placement

source [file join [file dirname [info script]] common.tcl]
read_stage 3_pdn
read_constraints
set_routing_layers -signal [join $setup(router_layers) -] -clock [join $setup(clock_layers) -]

global_placement -timing_driven -virtual_cts -density $place(density) -random_seed $place(seed)
source [file join [file dirname [info script]] scan_stitch.tcl]

# ports, scan enable tree, electrical and setup repair
estimate_parasitics -placement
buffer_ports -buffer_cell $setup(port_buffer)
repair_design
repair_timing -setup -skip_pin_swap

# legal placement
detailed_placement
improve_placement
check_placement -verbose

# With place(hold_port_nets) set, the nets from the data inputs to their first buffer are held
# once placement's repair has buffered them, because the repair after the tree otherwise hung
# gates straight on a port.
if {[info exists place(hold_port_nets)] && $place(hold_port_nets)} {
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[lsearch -exact $timing(clocks) $name] < 0} {
      set_dont_touch [get_nets $name]
    }
  }
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 4_place
