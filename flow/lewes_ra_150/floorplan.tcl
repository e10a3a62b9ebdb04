source flow/lewes_ra/floorplan.tcl
