source flow/lewes_ra_150b/eco.tcl
