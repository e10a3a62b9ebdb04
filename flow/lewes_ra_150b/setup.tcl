source flow/lewes_ra_150/setup.tcl
