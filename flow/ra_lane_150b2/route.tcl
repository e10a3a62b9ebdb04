source flow/ra_lane_150b/route.tcl
