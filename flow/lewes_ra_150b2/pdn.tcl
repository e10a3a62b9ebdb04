source flow/lewes_ra_150b/pdn.tcl
