source flow/lewes_ra/setup.tcl

# the released layout that the ECO starts from, and the patch that the cone comparison wrote
set eco_start $::env(FLOW_ECO_START)
set eco_patch $::env(FLOW_ECO_PATCH)
set eco_chains $::env(FLOW_ECO_CHAINS)
set eco_parasitics $::env(FLOW_ECO_SPEF)

# The ECO's last setup repair keeps 0.3 ns in hand for sign-off's larger slow-corner wire capacitance and older
# cell library. It applies to paths through the ECO's own cells, since every released path has more.
set eco_timing_setup_margin 0.3
