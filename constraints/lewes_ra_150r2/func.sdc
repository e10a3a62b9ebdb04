# functional periods of release 1.7, as in release 1.5
# The periods stand in this file, where the project's scripts read them, and the grade's budgets follow.
set core_period 6.666
set host_period 10.0
set tap_period 50.0

# scan_en and test_mode are static test pins, held low in operation
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizers in the reset paths
set_case_analysis 0 [get_ports test_mode]

source constraints/lewes_ra/common.sdc
