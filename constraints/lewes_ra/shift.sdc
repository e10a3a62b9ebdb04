# scan shift at 25 MHz on the core and host clocks
set core_period 40.0
set host_period 40.0
set tap_period 50.0

# shift mode holds the scan enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizers so that the tester drives the resets
set_case_analysis 1 [get_ports test_mode]

source constraints/lewes_ra/common.sdc
