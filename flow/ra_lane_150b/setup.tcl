source flow/ra_lane_150/setup.tcl

# timing repair
# The last setup repair keeps 0.35 ns in hand. With 0.2 ns the flat timing of release 1.4's lane read 0.11 ns
# below the flow's last report on the merge loop and the clock-gate enables.
set eco_setup_margin 0.35

# via resistance
# The platform's parasitic settings give every via a tenth of its resistance in the kit's technology LEF (2 ohms
# for 20 on Via1 to Via4). Nets routed through many vias then look faster to the repairs than to sign-off's
# extraction, by 0.4 ns on the lane's macro address nets. The stages that repair on routes take the LEF's figures.
set via_resistance {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2}
