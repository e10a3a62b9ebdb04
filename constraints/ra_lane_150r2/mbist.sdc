# memory test mode of release 1.7, as in release 1.5
source constraints/ra_lane_150b2/mbist.sdc
