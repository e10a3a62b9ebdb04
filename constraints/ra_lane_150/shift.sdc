# scan shift at 25 MHz, as in the 133 MHz grade
source constraints/ra_lane/shift.sdc
