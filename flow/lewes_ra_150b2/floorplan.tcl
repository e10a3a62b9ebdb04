source flow/lewes_ra_150b/floorplan.tcl
