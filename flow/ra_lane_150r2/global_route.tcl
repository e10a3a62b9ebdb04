source flow/ra_lane_150b2/global_route.tcl
