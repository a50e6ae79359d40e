# Banks and pins of sova_lane

# banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] { lindex $pair 1 }]
if {[llength $banks] != 4} {
  error "floorplan: the lane has [llength $banks] banks"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# 2 x 2 group at the west end of the south edge
# The columns face each other across the channel, where their pins and the traceback pointers
# are. The lower banks stand on the first M4 track above the core's edge, 18 nm over the first
# row, since their M4 pins lie on the tracks only at a multiple of the track pitch.
set track [expr {double([[[ord::get_db_tech] findLayer [lindex $setup(pin_layer_horizontal) 0]] getPitch]) / $dbu}]
set step $floorplan(macro_step)
set low [expr {ceil($core_y / $track - 1e-6) * $track}]
set high [expr {$low + ceil(($bank_height + $floorplan(stack_gap)) / $step) * $step}]
set west [snap_x $core_x]
set east [snap_x [expr {$core_x + $bank_width + $floorplan(channel)}]]
set spots [list [list $west $low MY] [list $east $low R0] [list $west $high MY] [list $east $high R0]]
foreach inst $banks spot $spots {
  lassign $spot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
puts [format "floorplan: banks from %.3f to %.3f um east, up to %.3f um" $west \
  [expr {$east + $bank_width}] [expr {$high + $bank_height}]]

# pins at the east end of the north edge, west to east in the order of pins(north)
# The group is packed at its least distance, so the region is only pins(spread) times as long.
set ordered {}
foreach pattern $pins(north) {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lappend ordered {*}[lsort -dictionary $names]
}
if {[llength $ordered] != [llength [get_ports *]]} {
  error "floorplan: pins(north) holds [llength $ordered] of [llength [get_ports *]] ports"
}
set layer [[ord::get_db_tech] findLayer [lindex $setup(pin_layer_vertical) 0]]
set pitch [expr {double([$layer getPitch]) / $dbu}]
set span [expr {[llength $ordered] * $pins(min_distance) * $pitch * $pins(spread)}]
set pins_to [expr {$core_x + $core_width}]
set pins_from [expr {$pins_to - $span}]
set_io_pin_constraint -pin_names $ordered -region [format "top:%.3f-%.3f" $pins_from $pins_to]
set_io_pin_constraint -group -order -pin_names $ordered
puts [format "floorplan: %d pins from %.3f to %.3f um on the north edge" [llength $ordered] $pins_from $pins_to]
