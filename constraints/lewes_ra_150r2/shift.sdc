# scan shift of release 1.7, as in release 1.5
source constraints/lewes_ra_150b2/shift.sdc
