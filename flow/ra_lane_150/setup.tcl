source flow/ra_lane/setup.tcl
source flow/lib/grade.tcl

# timing repair
# The last setup repair reads sign-off's slow-corner wires, and keeps 0.2 ns in hand for the routes that it
# changes, which it sees only as estimates.
set eco_setup_margin 0.2
