# Netlist queries shared by the mode constraints

# Clear and set pins of the synchronizer flops that a reset port reaches
proc async_reset_pins {port} {
  set pins {}
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    if {[regexp {/(RESETN|SETN|RN|RESET_B)$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock of a register's clock pin, clk where none arrives
proc register_clock {clock_pin} {
  foreach clock [get_property $clock_pin clocks] {
    return [get_name $clock]
  }
  return clk
}

# Flat list of scan port and clock name. Each chain stays in one domain, so the clock of a
# port follows from the register at its end. Unstitched ports count as clk.
proc scan_port_clocks {} {
  set result {}
  foreach port [get_ports scan_in*] {
    set clock clk
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[string match */SI [get_full_name $pin]]} {
        foreach sibling [get_pins -of_objects [$pin instance]] {
          if {[string match */CLK [get_full_name $sibling]]} {
            set clock [register_clock $sibling]
          }
        }
        break
      }
    }
    lappend result $port $clock
  }
  foreach port [get_ports scan_out*] {
    set clock clk
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[string match */CLK [get_full_name $pin]]} {
        set clock [register_clock $pin]
        break
      }
    }
    lappend result $port $clock
  }
  return $result
}
