source flow/ra_lane/route.tcl
