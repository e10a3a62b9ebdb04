source flow/ra_lane_150/place.tcl
