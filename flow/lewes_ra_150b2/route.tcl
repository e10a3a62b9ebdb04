source flow/lewes_ra_150b/route.tcl
