# Scan stitch by location, sourced after global placement

set block [ord::get_db_block]

# clock port behind buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set input ""
    foreach name {CLK A} {
      set iterm [[$driver getInst] findITerm $name]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "" || ![regexp {^(ICG|BUF|INV|CKINV)} [$master getName]]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# net on a pin, made if the pin is open
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

# scan flops by domain, shift enable wired
set scan_en [port_net $scan(enable)]
foreach domain $scan(domains) {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm SE] connect $scan_en
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($domain)]} {
    error "scan_stitch: [$inst getName] is clocked from '$domain'"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst $x $y]
}

# chains shared out by flop count, at least one a domain
set total 0
foreach domain $scan(domains) {
  incr total [llength $flops($domain)]
}
set given 0
set largest [lindex $scan(domains) 0]
foreach domain $scan(domains) {
  set count [llength $flops($domain)]
  set chains($domain) [expr {$count ? max(1, int(round(double($scan(chains)) * $count / $total))) : 0}]
  incr given $chains($domain)
  if {$count > [llength $flops($largest)]} {
    set largest $domain
  }
}
incr chains($largest) [expr {$scan(chains) - $given}]

# Each chain takes a band of its domain along the edge of the scan pins (scan(edge), west
# unless set), runs away from that edge along one half and back along the other, so that it
# starts and ends by the scan pins. On the west edge the bands are horizontal and a chain runs
# east along the lower half; on the north edge they are upright and it runs south along the
# western half.
set scan_edge [expr {[info exists scan(edge)] ? $scan(edge) : "west"}]
if {$scan_edge eq "north"} {
  set across 1
  set along 2
  set away -decreasing
  set back -increasing
} else {
  set across 2
  set along 1
  set away -increasing
  set back -decreasing
}
# With scan(ends_by_pins) set, the flops nearest the scan pins open and close the chains, and
# each chain's band lies between them. Only the links to and from the band are long, and they
# are timed at the shift clock alone, while the paths from and to the scan pins, which the
# functional mode times through the level above, stay short.
array set heads {}
array set tails {}
if {[info exists scan(ends_by_pins)] && $scan(ends_by_pins)} {
  set pin_x 0
  set pin_y 0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[string match "$scan(input)*" [$bterm getName]] || [string match "$scan(output)*" [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      incr pin_x $x
      incr pin_y $y
      incr pin_count
    }
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set pin_y [expr {$pin_y / $pin_count}]
  foreach domain $scan(domains) {
    set ranked [lsort -integer -index 3 [lmap member $flops($domain) {
      lassign $member inst x y
      list $inst $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }]]
    set ends [lrange $ranked 0 [expr {2 * $chains($domain) - 1}]]
    for {set band 0} {$band < $chains($domain)} {incr band} {
      lappend heads($domain) [lindex $ends [expr {2 * $band}] 0]
      lappend tails($domain) [lindex $ends [expr {2 * $band + 1}] 0]
    }
    set flops($domain) [lmap member [lrange $ranked [llength $ends] end] { lrange $member 0 2 }]
  }
}

set chain_list {}
foreach domain $scan(domains) {
  set members [lsort -integer -index $across $flops($domain)]
  set count [llength $members]
  for {set band 0} {$band < $chains($domain)} {incr band} {
    set from [expr {$count * $band / $chains($domain)}]
    set to [expr {$count * ($band + 1) / $chains($domain) - 1}]
    set slice [lrange $members $from $to]
    set half [expr {[llength $slice] / 2}]
    set outward [lsort -integer $away -index $along [lrange $slice 0 [expr {$half - 1}]]]
    set inward [lsort -integer $back -index $along [lrange $slice $half end]]
    set order [lmap member [concat $outward $inward] { lindex $member 0 }]
    if {[info exists heads($domain)]} {
      set order [concat [list [lindex $heads($domain) $band]] $order [list [lindex $tails($domain) $band]]]
    }
    set middle [lindex [lindex $slice $half] $across]
    lappend chain_list [list $middle $domain $order]
  }
}

# scan ports by their place along the edge, chains by the place of their band
proc port_place {port} {
  lassign [[$::block findBTerm $port] getFirstPinLocation] found x y
  expr {$::scan_edge eq "north" ? $x : $y}
}
set ports {}
for {set index 0} {$index < $scan(chains)} {incr index} {
  lappend ports [list $index [expr {[port_place $scan(input)\[$index\]] + [port_place $scan(output)\[$index\]]}]]
}
set ports [lsort -integer -index 1 $ports]
set chain_list [lsort -integer -index 0 $chain_list]

set report [open [file join $report_dir scan_chains.txt] w]
puts $report "chain\tdomain\tflops\tfirst\tlast"
foreach entry $chain_list port $ports {
  lassign $entry middle domain order
  set chain [lindex $port 0]

  # no chain ends on a synchronizer flop (an empty scan(synchronizers) names none)
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {$scan(synchronizers) eq "" || ![regexp $scan(synchronizers) [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain holds only synchronizer flops"
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }

  set previous [port_net $scan(input)\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [pin_net [$inst findITerm QN] "scan_link_[$inst getName]"]
  }

  # scan out leaves its tie cell for the last flop
  set bterm [$block findBTerm $scan(output)\[$chain\]]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts $report "$chain\t$domain\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $report
foreach domain $scan(domains) {
  puts "scan_stitch: $domain has [llength $flops($domain)] flops on $chains($domain) chains"
}
