source flow/lewes_ra_150/pdn.tcl
