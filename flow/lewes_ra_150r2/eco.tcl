source flow/lewes_ra_150b2/eco.tcl
