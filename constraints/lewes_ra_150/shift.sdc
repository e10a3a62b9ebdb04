# scan shift at 25 MHz, as in the 133 MHz grade
source constraints/lewes_ra/shift.sdc
