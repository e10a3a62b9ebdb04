source flow/lewes_ra_150b/place.tcl
