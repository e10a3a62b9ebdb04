source flow/ra_lane_150b/eco.tcl
