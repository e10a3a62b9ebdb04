source flow/lewes_ra/route.tcl
