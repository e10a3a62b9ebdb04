source flow/ra_lane_150/setup.tcl
