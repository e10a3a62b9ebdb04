source flow/ra_lane/pdn.tcl
