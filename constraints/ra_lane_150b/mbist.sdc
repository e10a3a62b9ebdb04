# memory test mode of the 150 MHz grade, unchanged in release 1.4
source constraints/ra_lane_150/mbist.sdc
