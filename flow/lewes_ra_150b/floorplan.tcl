source flow/lewes_ra_150/floorplan.tcl
