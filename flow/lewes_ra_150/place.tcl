# global placement
# The spine holds the top level's logic at about a third of its area; a low density keeps the distributor
# spread under the lanes' pins rather than packed at mid-die.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1

# scan chains by location
source flow/lib/stitch.tcl

# port buffers
# Every port that switches meets a buffer of its own before any logic.
buffer_ports -inputs -outputs

# electrical repair
# The scan enable reaches every scan flop and clock gate, but the functional mode holds it by case analysis,
# which would leave its net unbuffered. It is released for the repair. Spine wires run up to 3 mm, and they
# are cut into repeated pieces of 0.5 mm.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 500
set_case_analysis 0 [get_ports $scan_enable]
