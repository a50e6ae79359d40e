# Scan swap: every plain flop becomes its scan twin

source [file join [file dirname [info script]] common.tcl]
read_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# The scan twin has the same drive and the same inverted output, so the function is kept.
# Scan in and scan enable stay open until the stitch, so that placement does not see the
# enable as one net of every flop.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_\w+)$} $master -> drive flavour]} continue
  set twin [$db findMaster SDFHx$drive$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  # the twin keeps the placement group that the floorplan gave the flop
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

save_stage 2_scan_swap
