source flow/lewes_ra_150/setup.tcl

# the released grade top that the ECO starts from, the spare patch, the released top's parasitics, and the nets
# whose wire reaches the layers that the ECO holds
set eco_start $::env(FLOW_ECO_START)
set eco_patch $::env(FLOW_ECO_PATCH)
set eco_parasitics $::env(FLOW_ECO_SPEF)
set eco_held $::env(FLOW_ECO_HELD)

# Metal5 and the top metals stay as released, so the changed nets are routed on Metal1 to Metal4.
set eco_signal_layers Metal2-Metal4

# clocks whose leaves the clock leaf report lists
set eco_clocks {clk}

# the layers that the ECO leaves as released
set eco_held_layers {Metal5 TopMetal1 TopMetal2}
