source flow/lewes_ra_150/clock.tcl
