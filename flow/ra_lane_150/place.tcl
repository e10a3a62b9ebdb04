# global placement
# Density is left near the starting utilization, so the cells spread into the south band and the column and
# leave the channel mouths open.
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# scan chains by location
source flow/lib/stitch.tcl

# port buffers
# Every port that switches meets a buffer of its own before any logic.
buffer_ports -inputs -outputs

# electrical repair
# The scan enable reaches every scan flop and clock gate, but the functional mode holds it by case analysis,
# which would leave its net unbuffered. It is released for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $scan_enable]
