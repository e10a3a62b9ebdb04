source flow/lewes_ra_150/place.tcl
