source flow/ra_lane_150/eco.tcl
