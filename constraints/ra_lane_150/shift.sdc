# scan shift at 25 MHz
set core_period 40.0

# shift mode holds the scan enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizer so that the tester drives the reset
set_case_analysis 1 [get_ports test_mode]

source constraints/ra_lane_150/common.sdc
