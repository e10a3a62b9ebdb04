source flow/lewes_ra_150/eco.tcl
