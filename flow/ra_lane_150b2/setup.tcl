source flow/ra_lane_150b/setup.tcl

# the technology LEF's via resistance in every stage
source flow/lib/via_resistance.tcl

# placement draw
# The flow's own draw is the placer's first seed. Trial draws take another through FLOW_PLACEMENT_SEED.
set placement_seed 1
if {[info exists ::env(FLOW_PLACEMENT_SEED)]} {
    set placement_seed $::env(FLOW_PLACEMENT_SEED)
}

# hold repair on the routed layout
# The lane's scan and link inputs meet hold at sign-off's fast corner about as narrowly as the last repair's aim,
# 0.02 ns in the grade, while the release holds every draw to 0.05 ns there. Their hold and setup share one
# window, since the same budget reference counts both, so the last repair aims at 0.05 ns and leaves the rest of
# the window to setup.
set eco_hold_margin 0.05
