# release 1.6: derivative Q, release 1.5's block in a slot of 1,728.00 x 2,457.00 um, with the lanes in two rows
# of two and the spine between them. Only the top's layout is new: its netlist, constraints, design description
# and bench are release 1.5's, and its lane is release 1.5's routed lane, whose stages this file never runs.
# Its folder is build/lewes_ra_150q, and make GRADE=150q runs the top's level targets on it.

REL16 := $(BUILD)/lewes_ra_150q

.PHONY: rel16 rel16-designs

# release 1.5's sources and design description, which the derivative's checks read
rel16-designs: rel15-designs

# the top to GDS, on release 1.5's lane views and top netlist, which release 1.5's build writes
rel16: rel16-designs
	$(MAKE) GRADE=150b2 lane-gds lane-abstract top-synth
	$(MAKE) GRADE=150q top-gds top-place top-global-route top-final

# The project's own scripts on the derivative, as on release 1.5: release 1.5's sources, bench and design
# description, release 1.5's lane and its sign-off run, and the derivative's top and its run. The power table
# names the derivative's last sign-off run in runs/runs.csv unless REL16_POWER_RUN names another.
REL16_POWER_RUN ?= $(call last_signoff_run,lewes_ra_150q)
REL16_CHECKS = GRADE=150q SIM_SOURCES=$(REL15_SRC) DESIGN_DESCRIPTION=$(REL15)/design.json CHECKS=$(REL16)/scripts \
    SIM_CHECKS=$(REL16)/sim-checks WORST_PATHS=$(REL16)/worst-paths ANTENNA_STRICT=$(REL16)/antenna-strict \
    SPARES_LANE_LAYOUT=$(REL15_LANE)/final.def SPARES_TOP_LAYOUT=$(REL16)/final.def \
    SPARES_LANE_LEF=$(REL15_LANE)/ra_lane.lef POWER_RUN="$(REL16_POWER_RUN)" \
    TOP_LIMITS=signoff/lewes_ra_150q.limits.toml LANE_LIMITS=signoff/ra_lane_150b2.limits.toml \
    IR_PICTURE='ir_{block}_150q_{rail}.png' \
    FLAG_STATE_rtl=$(REL14_FLAG_RTL) 'FLAG_STATE_synth=$(REL14_FLAG_NETLIST)' 'FLAG_STATE_final=$(REL14_FLAG_NETLIST)' \
    FLAG_PROBE_SOURCES=$(REL15_SRC) FLAG_PROBE_DESIGN=$(REL15)/design.json FLAG_PROBE_RTL=$(REL14_FLAG_RTL) \
    FLAG_PROBE_LANE_SYNTH=$(REL15_LANE)/1_synth.v FLAG_PROBE_TOP_SYNTH=$(REL16)/1_synth.v \
    'FLAG_PROBE_SYNTH=$(REL14_FLAG_NETLIST)' FLAG_PROBE_FOLDER=$(REL16)/sim-checks \
    MBIST_FAULTS=$(REL15_MBIST_FAULTS) MBIST_IDCODE=$(REL15_MBIST_IDCODE)

.PHONY: signoff-scripts-rel16 check-spares-rel16 rel16-flow-slack
signoff-scripts-rel16: rel16-designs
	$(MAKE) -k signoff-scripts check-spares check-spares-bad-inputs flag-probe-bad-input flag-probe-bad-synth \
	    $(REL16_CHECKS)

check-spares-rel16: rel16-designs
	$(MAKE) check-spares $(REL16_CHECKS)

# the flow's slack against sign-off's at the top's ten worst setup endpoints
rel16-flow-slack: rel16-designs
	rm -rf $(REL16)/scripts/flow-slack
	mkdir -p $(REL16)/scripts/flow-slack
	$(MAKE) GRADE=150q CHECKS=$(REL16)/scripts rel16-flow-slack-top

.PHONY: rel16-flow-slack-top
rel16-flow-slack-top:
	$(call flow_slack,$(TOP_NAME),$(TOP),$(TOP_SIGNOFF),$(TOP_SETUP))

# hand-off views: release 1.5's, rev B's database, in build/handoff, derivative Q's beside them in
# build/handoff-1.6, its top's with release 1.5's lane, and derivative R2's in build/handoff-1.7 (rel17_checks.mk)
.PHONY: handoff handoff-1.6
handoff: rel16-designs
	$(MAKE) GRADE=150b2 handoff-levels
	$(MAKE) handoff-1.6
	$(MAKE) handoff-1.7

handoff-1.6: rel16-designs
	$(MAKE) GRADE=150q handoff-levels HANDOFF=$(BUILD)/handoff-1.6

# the derivative's layout picture of the documents, with the spare cells marked, and its global route's
# congestion map
.PHONY: rel16-pictures
rel16-pictures: doc/layout_150q.png doc/congestion_150q.png
doc/layout_150q.png: $(REL16)/final_spares.png
	convert $< -resize 620x $@
doc/congestion_150q.png: $(REL16)/8_global_route.png
	convert $< -resize 620x $@

# the kit's extra DRC rules on the derivative's top, in a sign-off run of its own
.PHONY: drc-extra-rel16-top
drc-extra-rel16-top: $(REL16)/final.gds
	$(call drc_extra,lewes_ra_150q,$(REL16)/drc-extra,$(SIGNOFF_OUT)/lewes_ra_150q-drc-extra)
