source flow/ra_lane_150b/pdn.tcl
