source flow/lewes_ra/setup.tcl
source flow/lib/grade.tcl

# timing repair
# The last setup repair reads sign-off's slow-corner wires, and keeps 0.25 ns in hand for the routes that it
# changes, which it sees only as estimates.
set eco_setup_margin 0.25

# At the fast corner the mean clock arrival over every register, the lanes' included, is 0.19 ns earlier than the
# mean over the top's own registers (run 011), and the flat hold check of the fail link counts from the former.
set flat_port_hold_margin 0.25
