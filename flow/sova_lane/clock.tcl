# Clock tree of sova_lane

# The platform prices clock wires at its average of 51 ohm/um. The trunks run on M5 and above.
set_wire_rc -clock -layer M5

set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $setup(clock_root_buffer) -buf_list $setup(clock_buffers) \
  -apply_ndr $cts(ndr) {*}$cts_args
estimate_parasitics -placement
