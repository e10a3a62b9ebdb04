source flow/lewes_ra_150b/clock.tcl
