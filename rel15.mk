# release 1.5: rev B's second database, both levels laid out afresh from release 1.4's function with the lane's
# memory-test compare split by macro channel, the lane's outline recomputed at 54% starting utilization, and the
# technology LEF's via resistance in every stage. Its folders are build/ra_lane_150b2 and build/lewes_ra_150b2,
# and make GRADE=150b2 runs the level targets on them. REL15, REL15_SRC and REL15_RTL are set in the Makefile.

REL15_LANE := $(BUILD)/ra_lane_150b2
REL15_PATCHES := eco/08_lane_mbist_channel_compare.patch eco/09_bench_mbist_faults.patch

.PHONY: rel15 rel15-lane rel15-sources rel15-designs

# release 1.4's patched copy with the release's own patches
$(REL15)/src.sha256: $(REL15_PATCHES) $(REL14)/src.sha256 FORCE
	$(call digest)
$(REL15)/design.json: $(REL15)/src.sha256 $(REL14)/design.json
	rm -rf $(REL15_SRC)
	mkdir -p $(REL15_SRC)
	cp -r $(addprefix $(REL14_SRC)/,$(ECO_COPIED)) $(REL15_SRC)/
	for patch in $(REL15_PATCHES); do patch -s -p1 -d $(REL15_SRC) < $$patch; done
	sed -e 's|"rtl/|"$(REL15_SRC)/rtl/|; s|"tb/|"$(REL15_SRC)/tb/|' \
	    -e 's|"period_ns": 7.518|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 7.518|"target_ns": $(GRADE_PERIOD)|' \
	    -e 's|"constraints/lewes_ra/|"constraints/lewes_ra_150b2/|' $(REL15_SRC)/design.json > $@.new
	grep -q '"period_ns": $(GRADE_PERIOD)' $@.new
	grep -q '"+test=mbist,flag"' $@.new
	mv $@.new $@

rel15-sources: $(REL15)/design.json

$(REL15_RTL): $(REL15)/design.json

# the lane's design description: release 1.5's sources, the top's bench runs and defines, and the lane's
# constraints
$(REL15_LANE)/design.json: designs/ra_lane.json $(REL15)/design.json rel15.mk
	mkdir -p $(@D)
	sed -e 's|"rtl/|"$(REL15_SRC)/rtl/|; s|"tb/|"$(REL15_SRC)/tb/|' \
	    -e 's|"period_ns": 7.518|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 7.518|"target_ns": $(GRADE_PERIOD)|' \
	    -e 's|"constraints/ra_lane/|"constraints/ra_lane_150b2/|' $< \
	    | python3 -c '$(REL14_TAKE_RUNS)' $(REL15)/design.json > $@.new
	grep -q '"period_ns": $(GRADE_PERIOD)' $@.new
	grep -q '"+test=mbist,flag"' $@.new
	mv $@.new $@

rel15-designs: $(REL15)/design.json $(REL15_LANE)/design.json

# both levels to GDS
rel15: rel15-designs
	$(MAKE) GRADE=150b2 all

rel15-lane: rel15-designs
	$(MAKE) GRADE=150b2 lane-gds lane-abstract

# sign-off of release 1.5's levels, the lane first, with the bars and record of signoff-levels
.PHONY: signoff-rel15-levels

signoff-rel15-levels:
	status=0; \
	signoff run signoff/ra_lane_150b2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(SIGNOFF_OUT)/ra_lane_150b2 || status=1; \
	signoff run signoff/lewes_ra_150b2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(SIGNOFF_OUT)/lewes_ra_150b2 || status=1; \
	exit $$status

# placement draws of the lane
# The release's lane is the flow's own draw, the placer's first seed, in the lane's folder. Two more draws take the
# placer's next seeds, each laid out from synthesis to its last repair in a build folder of its own, and the
# sign-off command times every draw in a run of its own. Every draw must meet the release's lane setup and hold.
REL15_DRAWS := $(BUILD)/ra_lane_150b2-draws
REL15_DRAW_SEEDS := 2 3
REL15_DRAW_SETUP_NS := 0.10
REL15_DRAW_HOLD_NS := 0.05


# $(call placement_draws,GRADE,LANE NAME,LANE FOLDER,DRAWS FOLDER,SEEDS,SOURCES): the flow's draw and the draws of
# the other seeds, each timed by the sign-off command in a run of its own, and their table
define placement_draws
	$(MAKE) GRADE=$(1) lane-final
	for seed in $(5); do \
	    FLOW_PLACEMENT_SEED=$$seed $(MAKE) BUILD=$(4)/seed$$seed GRADE=$(1) LANE_SOURCES="$(6)" lane-final || exit 1; \
	done
	mkdir -p $(4)/timing
	for draw in 1:$(3) $(foreach seed,$(5),$(seed):$(4)/seed$(seed)/$(2)); do \
	    seed=$${draw%%:*}; layout=$${draw#*:}; run=$(4)/timing/seed$$seed; \
	    sed -E "s|^(synth\|def\|gds) = \"build/$(2)/|\1 = \"$$layout/|" signoff/$(2).toml > $$run.toml; \
	    test $$(grep -cE "^(synth|def|gds) = \"$$layout/" $$run.toml) = 3; \
	    signoff run $$run.toml -j $(SIGNOFF_SIDE_CORES) --only timing --out $$run > $$run.log 2>&1; \
	    grep -h '^SIGNOFF' $$run.log || tail -5 $$run.log; \
	done
	python3 scripts/draw_table.py --min-setup $(REL15_DRAW_SETUP_NS) --min-hold $(REL15_DRAW_HOLD_NS) \
	    --draw 1 $(3) $(4)/timing/seed1 \
	    $(foreach seed,$(5),--draw $(seed) $(4)/seed$(seed)/$(2) $(4)/timing/seed$(seed)) | tee $(4)/table.txt
endef

.PHONY: rel15-draws rel15-draws-bad-input
rel15-draws: rel15-designs
	$(call placement_draws,150b2,ra_lane_150b2,$(REL15_LANE),$(REL15_DRAWS),$(REL15_DRAW_SEEDS),$(REL15_RTL))

# bad input: the flow's draw with its sign-off setup set below the bar must fail the table
rel15-draws-bad-input:
	rm -rf $(REL15_DRAWS)/bad-input
	mkdir -p $(REL15_DRAWS)/bad-input/run
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["setup_slack_ns"] = 0.05; \
	    json.dump(report, open(sys.argv[2], "w"))' $(REL15_DRAWS)/timing/seed1/report.json \
	    $(REL15_DRAWS)/bad-input/run/report.json
	! python3 scripts/draw_table.py --min-setup $(REL15_DRAW_SETUP_NS) --min-hold $(REL15_DRAW_HOLD_NS) \
	    --draw 1 $(REL15_LANE) $(REL15_DRAWS)/bad-input/run > $(REL15_DRAWS)/bad-input/table.txt
	grep '^FAIL draw 1: setup +0.050 ns' $(REL15_DRAWS)/bad-input/table.txt

# The project's own scripts on release 1.5: both levels and their sign-off runs, the release's patched RTL and
# bench at the grade's core period, and result folders of its own. The power table names the release's last
# sign-off run in runs/runs.csv unless REL15_POWER_RUN names another. The lane has its own limits, which differ
# from the grade's only in the lane's area.
REL15_POWER_RUN ?= $(call last_signoff_run,lewes_ra_150b2)
REL15_CHECKS = GRADE=150b2 SIM_SOURCES=$(REL15_SRC) DESIGN_DESCRIPTION=$(REL15)/design.json CHECKS=$(REL15)/scripts \
    SIM_CHECKS=$(REL15)/sim-checks WORST_PATHS=$(REL15)/worst-paths ANTENNA_STRICT=$(REL15)/antenna-strict \
    SPARES_LANE_LAYOUT=$(REL15_LANE)/final.def SPARES_TOP_LAYOUT=$(REL15)/final.def \
    SPARES_LANE_LEF=$(REL15_LANE)/ra_lane.lef POWER_RUN="$(REL15_POWER_RUN)" \
    TOP_LIMITS=signoff/lewes_ra_150.limits.toml LANE_LIMITS=signoff/ra_lane_150b2.limits.toml \
    IR_PICTURE='ir_{block}_150b2_{rail}.png' \
    FLAG_STATE_rtl=$(REL14_FLAG_RTL) 'FLAG_STATE_synth=$(REL14_FLAG_NETLIST)' 'FLAG_STATE_final=$(REL14_FLAG_NETLIST)' \
    FLAG_PROBE_SOURCES=$(REL15_SRC) FLAG_PROBE_DESIGN=$(REL15)/design.json FLAG_PROBE_RTL=$(REL14_FLAG_RTL) \
    FLAG_PROBE_LANE_SYNTH=$(REL15_LANE)/1_synth.v FLAG_PROBE_TOP_SYNTH=$(REL15)/1_synth.v \
    'FLAG_PROBE_SYNTH=$(REL14_FLAG_NETLIST)' FLAG_PROBE_FOLDER=$(REL15)/sim-checks \
    MBIST_FAULTS=$(REL15_MBIST_FAULTS) MBIST_IDCODE=$(REL15_MBIST_IDCODE)

.PHONY: signoff-scripts-rel15 check-spares-rel15
signoff-scripts-rel15: rel15-designs
	$(MAKE) -k signoff-scripts check-spares check-spares-bad-inputs flag-probe-bad-input flag-probe-bad-synth \
	    $(REL15_CHECKS)

check-spares-rel15: rel15-designs
	$(MAKE) check-spares $(REL15_CHECKS)

# the flow's slack against sign-off's at each level's ten worst setup endpoints, from sign-off's own table of the
# functional mode at the slow corner and the flow's last database with its own extraction, and at the endpoints
# that FLOW_SLACK_ENDPOINTS_<block> names
.PHONY: rel15-flow-slack flow-slack
FLOW_SLACK = $(CHECKS)/flow-slack

rel15-flow-slack: rel15-designs
	$(MAKE) GRADE=150b2 CHECKS=$(REL15)/scripts flow-slack

# $(call flow_slack,BLOCK,RESULTS,SIGNOFF RUN,SETUP)
define flow_slack
	$(4) FLOW_BLOCK=$(1) FLOW_RESULTS=$(2) FLOW_THREADS=$(THREADS) FLOW_TOOL_OPTIONS=tools/layout.tcl \
	FLOW_SLACK_SIGNOFF=$(3) FLOW_SLACK_TABLE=$(FLOW_SLACK)/$(1).tsv FLOW_SLACK_ENDPOINTS="$(FLOW_SLACK_ENDPOINTS_$(1))" \
	    $(call layout_script,scripts/flow_slack.tcl,$(FLOW_SLACK)/$(1).log) || { tail -5 $(FLOW_SLACK)/$(1).log; exit 1; }
	grep '^PASS\|^FAIL' $(FLOW_SLACK)/$(1).log
	column -t -s '	' $(FLOW_SLACK)/$(1).tsv
endef

flow-slack:
	rm -rf $(FLOW_SLACK)
	mkdir -p $(FLOW_SLACK)
	$(call flow_slack,$(LANE_NAME),$(LANE),$(LANE_SIGNOFF),$(LANE_SETUP))
	$(call flow_slack,$(TOP_NAME),$(TOP),$(TOP_SIGNOFF),$(TOP_SETUP))

# hand-off views of release 1.5, both levels of rev B's second database, which make handoff writes into
# build/handoff (rel16.mk)
.PHONY: handoff-1.5
handoff-1.5: rel15-designs
	$(MAKE) GRADE=150b2 handoff-levels HANDOFF=$(BUILD)/handoff-1.5

# release 1.5's layout pictures of the documents, with the spare cells marked
.PHONY: rel15-pictures
rel15-pictures: doc/layout_150b2.png doc/ra_lane_150b2.png
doc/layout_150b2.png: $(REL15)/final_spares.png
	convert $< -resize 892x $@
doc/ra_lane_150b2.png: $(REL15_LANE)/final_spares.png
	convert $< -resize 450x $@

# the kit's extra and density DRC rules on release 1.5's levels, each in a sign-off run of its own
.PHONY: drc-extra-rel15-lane drc-extra-rel15-top drc-density-rel15-lane drc-density-rel15-top
drc-extra-rel15-lane: $(REL15_LANE)/final.gds
	$(call drc_extra,ra_lane_150b2,$(REL15_LANE)/drc-extra,$(SIGNOFF_OUT)/ra_lane_150b2-drc-extra)

drc-extra-rel15-top: $(REL15)/final.gds
	$(call drc_extra,lewes_ra_150b2,$(REL15)/drc-extra,$(SIGNOFF_OUT)/lewes_ra_150b2-drc-extra)

drc-density-rel15-lane: $(REL15_LANE)/final.gds
	$(call drc_density,ra_lane_150b2,$(REL15_LANE)/drc-density,$(SIGNOFF_OUT)/ra_lane_150b2-drc-density)

drc-density-rel15-top: $(REL15)/final.gds
	$(call drc_density,lewes_ra_150b2,$(REL15)/drc-density,$(SIGNOFF_OUT)/lewes_ra_150b2-drc-density)

include compare_faults.mk
