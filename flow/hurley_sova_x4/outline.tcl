# Outline of the four-lane derivative from its first synthesis
# Every standard cell of both levels (flops counted as their scan twins) and the 25 SRAMs fill
# the core at the floorplan's utilization and aspect, as in release 1.0.

source [file join $::env(SETUP_DIR) setup.tcl]
source [file join $::env(BLOCK_DIR) settings.tcl]
# The lane is counted from its netlist here, so its abstract is left out.
set macro_lefs [lsearch -all -inline -not $setup(macro_lefs) *$lane(master).lef]
foreach lef [concat $setup(tech_lef) $setup(cell_lefs) $macro_lefs] {
  read_lef $lef
}
foreach lib $setup(libs_ss) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $setup(site)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# area by level, with the scan twin in place of a plain flop
set lane_pattern {^g_lane\\?\[[0-9]+\\?\]\.u_lane/}
foreach level {lane top} {
  set cells($level) 0
  set area($level) 0.0
}
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area_now [area_of $master]
  if {[regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set area_now [area_of [$db findMaster SDFHx$drive$flavour]]
  }
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area_now}]
    continue
  }
  set level [expr {[regexp $lane_pattern [$inst getName]] ? "lane" : "top"}]
  incr cells($level)
  set area($level) [expr {$area($level) + $area_now}]
}

set cell_area [expr {$area(lane) + $area(top)}]
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set rows [expr {int(round(sqrt($core_area / $floorplan(aspect)) / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set space $floorplan(core_space)
set die_width [expr {$core_width + 2 * $space}]
set die_height [expr {$core_height + 2 * $space}]

puts [format "outline: lanes %d cells, %.1f um2 with scan (%.1f um2 each)" $cells(lane) $area(lane) [expr {$area(lane) / 4}]]
puts [format "outline: top level %d cells, %.1f um2 with scan" $cells(top) $area(top)]
puts [format "outline: %d SRAMs, %.1f um2" $macros $macro_area]
puts [format "outline: core %.1f um2 at %.0f%%, %d rows by %d sites, %.3f x %.3f um" $core_area \
  [expr {100 * $floorplan(utilization)}] $rows $sites $core_width $core_height]
puts [format "outline: die %.3f x %.3f um, %.2f um2" $die_width $die_height [expr {$die_width * $die_height}]]
