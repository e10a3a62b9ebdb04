# release 1.4: rev B of the 150 MHz grade, a new layout of both levels from release 1.3's function in the RTL,
# with lane macro writes only where a word changes and IDCODE version 3. Its folders are build/ra_lane_150b and
# build/lewes_ra_150b, and make GRADE=150b runs the level targets on them. The sources are a copy of release
# 1.3's patched copy with the release's own patches; REL14, REL14_SRC and REL14_RTL are set in the Makefile,
# since the level targets name them.

REL14_LANE := $(BUILD)/ra_lane_150b
REL14_PATCHES := eco/05_lane_write_enables_idcode.patch eco/06_bench_sweep_timing.patch eco/07_bench_revb.patch

.PHONY: rel14 rel14-lane rel14-sources rel14-designs

# release 1.3's patched copy with the release's own patches
# Release 1.3's copy follows release 1.1's, so the digest takes both copies' digests.
$(REL14)/src.sha256: $(REL14_PATCHES) $(ECO)/src.sha256 $(REL13)/src.sha256 FORCE
	$(call digest)
$(REL14)/design.json: $(REL14)/src.sha256 $(REL13)/design.json
	rm -rf $(REL14_SRC)
	mkdir -p $(REL14_SRC)
	cp -r $(addprefix $(REL13_SRC)/,$(ECO_COPIED)) $(REL14_SRC)/
	for patch in $(REL14_PATCHES); do patch -s -p1 -d $(REL14_SRC) < $$patch; done
	sed -e 's|"rtl/|"$(REL14_SRC)/rtl/|; s|"tb/|"$(REL14_SRC)/tb/|' \
	    -e 's|"period_ns": 7.518|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 7.518|"target_ns": $(GRADE_PERIOD)|' \
	    -e 's|"constraints/lewes_ra/|"constraints/lewes_ra_150b/|' $(REL14_SRC)/design.json > $@.new
	grep -q '"period_ns": $(GRADE_PERIOD)' $@.new
	grep -q '"+test=mbist,flag"' $@.new
	mv $@.new $@

rel14-sources: $(REL14)/design.json

$(REL14_RTL): $(REL14)/design.json

# The lane's bench runs are those of the top's description, and so are its defines, which turn on the check of the
# lane macros' enables.
REL14_TAKE_RUNS := import json, sys; design = json.load(sys.stdin); top = json.load(open(sys.argv[1]))["bench"]; \
    design["bench"]["plusargs"] = top["plusargs"]; design["bench"]["defines"] = top["defines"]; \
    print(json.dumps(design, indent=2))

# the lane's design description: release 1.4's sources and bench, the rev B constraints and the grade's core clock
$(REL14_LANE)/design.json: designs/ra_lane.json $(REL14)/design.json rel14.mk
	mkdir -p $(@D)
	sed -e 's|"rtl/|"$(REL14_SRC)/rtl/|; s|"tb/|"$(REL14_SRC)/tb/|' \
	    -e 's|"period_ns": 7.518|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 7.518|"target_ns": $(GRADE_PERIOD)|' \
	    -e 's|"constraints/ra_lane/|"constraints/ra_lane_150b/|' $< \
	    | python3 -c '$(REL14_TAKE_RUNS)' $(REL14)/design.json > $@.new
	grep -q '"period_ns": $(GRADE_PERIOD)' $@.new
	grep -q '"+test=mbist,flag"' $@.new
	mv $@.new $@

rel14-designs: $(REL14)/design.json $(REL14_LANE)/design.json

# both levels to GDS
rel14: rel14-designs
	$(MAKE) GRADE=150b all

rel14-lane: rel14-designs
	$(MAKE) GRADE=150b lane-gds lane-abstract

# sign-off of release 1.4's levels, the lane first, with the bars and record of signoff-levels
.PHONY: signoff-rel14-levels

signoff-rel14-levels:
	status=0; \
	signoff run signoff/ra_lane_150b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(SIGNOFF_OUT)/ra_lane_150b || status=1; \
	signoff run signoff/lewes_ra_150b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(SIGNOFF_OUT)/lewes_ra_150b || status=1; \
	exit $$status

# the spare check on release 1.4's final layouts, with the settings of its own scripts (rel14_checks.mk)
.PHONY: check-spares-rel14
check-spares-rel14: rel14-designs
	$(MAKE) check-spares $(REL14_CHECKS)

# hand-off views of release 1.4, both levels of rev B; make handoff writes release 1.5's (rel15.mk)
.PHONY: handoff-1.4
handoff-1.4: rel14-designs
	$(MAKE) GRADE=150b handoff-levels HANDOFF=$(BUILD)/handoff-1.4

# release 1.4's layout pictures of the documents, with the spare cells marked
.PHONY: rel14-pictures
rel14-pictures: doc/layout_150b.png doc/ra_lane_150b.png
doc/layout_150b.png: $(REL14)/final_spares.png
	convert $< -resize 892x $@
doc/ra_lane_150b.png: $(REL14_LANE)/final_spares.png
	convert $< -resize 450x $@

# the kit's extra and density DRC rules on release 1.4's levels, each in a sign-off run of its own
.PHONY: drc-extra-rel14-lane drc-extra-rel14-top drc-density-rel14-lane drc-density-rel14-top
drc-extra-rel14-lane: $(REL14_LANE)/final.gds
	$(call drc_extra,ra_lane_150b,$(REL14_LANE)/drc-extra,$(SIGNOFF_OUT)/ra_lane_150b-drc-extra)

drc-extra-rel14-top: $(REL14)/final.gds
	$(call drc_extra,lewes_ra_150b,$(REL14)/drc-extra,$(SIGNOFF_OUT)/lewes_ra_150b-drc-extra)

drc-density-rel14-lane: $(REL14_LANE)/final.gds
	$(call drc_density,ra_lane_150b,$(REL14_LANE)/drc-density,$(SIGNOFF_OUT)/ra_lane_150b-drc-density)

drc-density-rel14-top: $(REL14)/final.gds
	$(call drc_density,lewes_ra_150b,$(REL14)/drc-density,$(SIGNOFF_OUT)/lewes_ra_150b-drc-density)
