# functional period of release 1.7, as in release 1.5
# The period stands in this file, where the project's scripts read it, and the grade's budgets follow.
set core_period 6.666

# scan_en and test_mode are static test pins, held low in operation
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizer in the reset path
set_case_analysis 0 [get_ports test_mode]

source constraints/ra_lane_150/common.sdc
