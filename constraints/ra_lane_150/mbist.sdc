# functional period of the 150 MHz grade, memory test at speed
set core_period 6.666

# scan_en and test_mode are static test pins, held low in operation
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizer in the reset path
set_case_analysis 0 [get_ports test_mode]
# A run holds the engine's bist_en high from before its first access to after its last. That stops the pipeline
# issuing reads and keeps the lane clock on, so this mode times the engine's paths into the macros.
set_case_analysis 1 [get_pins {u_mbist.bist_en*/Q}]

source constraints/ra_lane_150/common.sdc
