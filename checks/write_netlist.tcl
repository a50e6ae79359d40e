# Netlist of a layout stage for the checks (ODB in $env(ODB), Verilog to $env(NETLIST_OUT))

source [file join $::env(SETUP_DIR) setup.tcl]
foreach lib $setup(libs_ss) {
  read_liberty $lib
}
read_db $::env(ODB)
write_verilog $::env(NETLIST_OUT)
