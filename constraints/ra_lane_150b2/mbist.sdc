# memory test mode of release 1.5, as in release 1.4
source constraints/ra_lane_150b/mbist.sdc
