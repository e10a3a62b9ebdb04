# The project's own scripts on release 1.4: both levels of rev B and their sign-off runs, the release's patched
# RTL and bench at the grade's core period, and result folders of its own. The memory test flag is an ordinary
# flop in the chains, so no functional flop stands outside them. The power table names the release's last
# sign-off run in runs/runs.csv unless REL14_POWER_RUN names another.
REL14_POWER_RUN ?= $(call last_signoff_run,lewes_ra_150b)
REL14_CHECKS = GRADE=150b SIM_SOURCES=$(REL14_SRC) DESIGN_DESCRIPTION=$(REL14)/design.json CHECKS=$(REL14)/scripts \
    SIM_CHECKS=$(REL14)/sim-checks WORST_PATHS=$(REL14)/worst-paths ANTENNA_STRICT=$(REL14)/antenna-strict \
    SPARES_LANE_LAYOUT=$(REL14_LANE)/final.def SPARES_TOP_LAYOUT=$(REL14)/final.def \
    SPARES_LANE_LEF=$(REL14_LANE)/ra_lane.lef POWER_RUN="$(REL14_POWER_RUN)" \
    TOP_LIMITS=signoff/lewes_ra_150.limits.toml LANE_LIMITS=signoff/ra_lane_150.limits.toml \
    IR_PICTURE='ir_{block}_150b_{rail}.png' \
    FLAG_STATE_rtl=$(REL14_FLAG_RTL) 'FLAG_STATE_synth=$(REL14_FLAG_NETLIST)' 'FLAG_STATE_final=$(REL14_FLAG_NETLIST)' \
    FLAG_PROBE_SOURCES=$(REL14_SRC) FLAG_PROBE_DESIGN=$(REL14)/design.json FLAG_PROBE_RTL=$(REL14_FLAG_RTL) \
    FLAG_PROBE_LANE_SYNTH=$(REL14_LANE)/1_synth.v FLAG_PROBE_TOP_SYNTH=$(REL14)/1_synth.v \
    'FLAG_PROBE_SYNTH=$(REL14_FLAG_NETLIST)' FLAG_PROBE_FOLDER=$(REL14)/sim-checks MBIST_IDCODE=30A01001

# the flag register in each view, for the four-state reset check; both netlists name it by an escaped name
REL14_FLAG_RTL := lewes_ra_reset_x_tb.dut.u_results.test_ran
REL14_FLAG_NETLIST := lewes_ra_reset_x_tb.dut.\u_results.test_ran

.PHONY: signoff-scripts-rel14
signoff-scripts-rel14: rel14-designs
	$(MAKE) -k signoff-scripts check-spares check-spares-bad-inputs flag-probe-bad-input flag-probe-bad-synth \
	    $(REL14_CHECKS)

include write_faults.mk
