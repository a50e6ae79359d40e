# Layer values of sova_lane for estimates before routing
# The lane takes release 1.0's fit (same kit, rules and flow) until its own routed layout is fitted.
source [file join [file dirname [info script]] .. hurley_sova layer_rc.tcl]
