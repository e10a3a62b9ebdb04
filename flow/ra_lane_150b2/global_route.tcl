source flow/ra_lane_150b/global_route.tcl
