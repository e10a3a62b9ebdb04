source flow/ra_lane_150b/clock.tcl
