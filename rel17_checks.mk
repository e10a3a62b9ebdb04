# The project's own scripts on release 1.7, as on release 1.5: both levels of derivative R2 and their sign-off
# runs, the release's patched RTL and bench at the grade's core period, and result folders of its own. With
# GRADE=150r2 the scripts take the lanes' 16-bit macro beside the 32-bit ones (checks.mk). The power table names
# the release's last sign-off run in runs/runs.csv unless REL17_POWER_RUN names another.
REL17_POWER_RUN ?= $(call last_signoff_run,lewes_ra_150r2)
REL17_MBIST_FAULTS := tests/cases/mbist_faults_rel17.txt
REL17_MBIST_IDCODE := 10A02001
REL17_CHECKS = GRADE=150r2 SIM_SOURCES=$(REL17_SRC) DESIGN_DESCRIPTION=$(REL17)/design.json CHECKS=$(REL17)/scripts \
    SIM_CHECKS=$(REL17)/sim-checks WORST_PATHS=$(REL17)/worst-paths ANTENNA_STRICT=$(REL17)/antenna-strict \
    SPARES_LANE_LAYOUT=$(REL17_LANE)/final.def SPARES_TOP_LAYOUT=$(REL17)/final.def \
    SPARES_LANE_LEF=$(REL17_LANE)/ra_lane.lef POWER_RUN="$(REL17_POWER_RUN)" \
    TOP_LIMITS=signoff/lewes_ra_150r2.limits.toml LANE_LIMITS=signoff/ra_lane_150r2.limits.toml \
    IR_PICTURE='ir_{block}_150r2_{rail}.png' \
    FLAG_STATE_rtl=$(REL14_FLAG_RTL) 'FLAG_STATE_synth=$(REL14_FLAG_NETLIST)' 'FLAG_STATE_final=$(REL14_FLAG_NETLIST)' \
    FLAG_PROBE_SOURCES=$(REL17_SRC) FLAG_PROBE_DESIGN=$(REL17)/design.json FLAG_PROBE_RTL=$(REL14_FLAG_RTL) \
    FLAG_PROBE_LANE_SYNTH=$(REL17_LANE)/1_synth.v FLAG_PROBE_TOP_SYNTH=$(REL17)/1_synth.v \
    'FLAG_PROBE_SYNTH=$(REL14_FLAG_NETLIST)' FLAG_PROBE_FOLDER=$(REL17)/sim-checks \
    MBIST_FAULTS=$(REL17_MBIST_FAULTS) MBIST_IDCODE=$(REL17_MBIST_IDCODE)

# The flag probe's bad RTL compiles the sources that RTL lists, to which the release adds the wrapper of the
# lane's 16-bit macro.
REL17_FLAG_PROBE_RTL = RTL="$(RTL) rtl/ra_sram_2p_16.sv"

.PHONY: signoff-scripts-rel17 check-spares-rel17 rel17-flow-slack handoff-1.7 rel17-pictures
signoff-scripts-rel17: rel17-designs
	status=0; \
	$(MAKE) -k signoff-scripts check-spares check-spares-bad-inputs flag-probe-bad-synth $(REL17_CHECKS) || status=1; \
	$(MAKE) flag-probe-bad-input $(REL17_CHECKS) $(REL17_FLAG_PROBE_RTL) || status=1; \
	$(MAKE) rel17-flow-slack rel17-flow-slack-bad-input || status=1; \
	exit $$status

check-spares-rel17: rel17-designs
	$(MAKE) check-spares $(REL17_CHECKS)

# the flow's slack against sign-off's at each level's ten worst setup endpoints, and at the fail buffer's clock-gate
# enable, which read 0.192 ns worse in the flow than at sign-off in release 1.6
rel17-flow-slack: rel17-designs
	$(MAKE) GRADE=150r2 CHECKS=$(REL17)/scripts flow-slack \
	    FLOW_SLACK_ENDPOINTS_lewes_ra_150r2=u_buffer_clock_gate.u_cell/GATE

# hand-off views of both levels of the derivative, in a folder of their own
handoff-1.7: rel17-designs
	$(MAKE) GRADE=150r2 handoff-levels HANDOFF=$(BUILD)/handoff-1.7

# the derivative's layout pictures of the documents, with the spare cells marked
rel17-pictures: doc/layout_150r2.png doc/ra_lane_150r2.png
doc/layout_150r2.png: $(REL17)/final_spares.png
	convert $< -resize 892x $@
doc/ra_lane_150r2.png: $(REL17_LANE)/final_spares.png
	convert $< -resize 450x $@

# the kit's extra DRC rules on the derivative's levels, each in a sign-off run of its own
.PHONY: drc-extra-rel17-lane drc-extra-rel17-top
drc-extra-rel17-lane: $(REL17_LANE)/final.gds
	$(call drc_extra,ra_lane_150r2,$(REL17_LANE)/drc-extra,$(SIGNOFF_OUT)/ra_lane_150r2-drc-extra)

drc-extra-rel17-top: $(REL17)/final.gds
	$(call drc_extra,lewes_ra_150r2,$(REL17)/drc-extra,$(SIGNOFF_OUT)/lewes_ra_150r2-drc-extra)

# bad input: an endpoint that sign-off's table does not hold must fail the comparison
.PHONY: rel17-flow-slack-bad-input
rel17-flow-slack-bad-input: rel17-designs
	! $(MAKE) GRADE=150r2 CHECKS=$(REL17)/scripts/bad-input flow-slack \
	    FLOW_SLACK_ENDPOINTS_lewes_ra_150r2=u_no_such_gate.u_cell/GATE > $(REL17)/scripts/flow-slack-bad-input.log 2>&1
	grep -q 'has no setup row for u_no_such_gate.u_cell/GATE' $(REL17)/scripts/bad-input/flow-slack/lewes_ra_150r2.log
	echo "bad input failed as it must: no setup row for u_no_such_gate.u_cell/GATE"
