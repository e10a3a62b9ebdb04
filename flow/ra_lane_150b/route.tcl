source flow/ra_lane_150/route.tcl
