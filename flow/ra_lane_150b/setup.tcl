source flow/ra_lane_150/setup.tcl

# timing repair
# The last setup repair keeps 0.35 ns in hand. With 0.2 ns the flat timing of release 1.4's lane read 0.11 ns
# below the flow's last report on the merge loop and the clock-gate enables.
set eco_setup_margin 0.35
