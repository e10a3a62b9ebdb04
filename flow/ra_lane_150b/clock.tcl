source flow/ra_lane_150/clock.tcl
