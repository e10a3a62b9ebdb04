source flow/ra_lane_150b2/clock.tcl
