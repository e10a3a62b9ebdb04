# scan shift of the 150 MHz grade, unchanged in release 1.4
source constraints/lewes_ra_150/shift.sdc
