source flow/ra_lane_150/pdn.tcl
