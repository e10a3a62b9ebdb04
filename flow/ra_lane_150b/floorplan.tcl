source flow/ra_lane_150/floorplan.tcl
