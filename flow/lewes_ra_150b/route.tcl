source flow/lewes_ra_150/route.tcl
