source flow/lewes_ra/pdn.tcl
