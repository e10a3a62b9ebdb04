# release 1.7: derivative R2, release 1.5's function with two row and two column records a context, each lane's
# contexts in two 256x32 macros and one 256x16 macro, both levels laid out afresh in an outline sized from what they
# hold. Its folders are build/ra_lane_150r2 and build/lewes_ra_150r2, and make GRADE=150r2 runs the level targets on
# them. REL17, REL17_SRC and REL17_RTL are set in the Makefile.

REL17_LANE := $(BUILD)/ra_lane_150r2
REL17_PATCHES := eco/10_lane_two_records.patch eco/11_bench_two_records.patch

.PHONY: rel17 rel17-lane rel17-sources rel17-designs

# release 1.5's patched copy with the release's own patches
$(REL17)/src.sha256: $(REL17_PATCHES) $(REL15)/src.sha256 FORCE
	$(call digest)
$(REL17)/design.json: $(REL17)/src.sha256 $(REL15)/design.json
	rm -rf $(REL17_SRC)
	mkdir -p $(REL17_SRC)
	cp -r $(addprefix $(REL15_SRC)/,$(ECO_COPIED)) $(REL17_SRC)/
	for patch in $(REL17_PATCHES); do patch -s -p1 -d $(REL17_SRC) < $$patch; done
	sed -e 's|"rtl/|"$(REL17_SRC)/rtl/|; s|"tb/|"$(REL17_SRC)/tb/|' \
	    -e 's|"period_ns": 7.518|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 7.518|"target_ns": $(GRADE_PERIOD)|' \
	    -e 's|"constraints/lewes_ra/|"constraints/lewes_ra_150r2/|' $(REL17_SRC)/design.json \
	    | python3 -c '$(REL17_MACROS)' > $@.new
	grep -q '"period_ns": $(GRADE_PERIOD)' $@.new
	grep -q '"$(REL17_SRC)/rtl/ra_sram_2p_16.sv"' $@.new
	mv $@.new $@

# both SRAM masters in a design description's macros
REL17_MACROS := import json, sys; design = json.load(sys.stdin); \
    design["macros"] = ["$(SRAM)", "$(SRAM16)"] + [name for name in design["macros"] if name not in ("$(SRAM)", "$(SRAM16)")]; \
    print(json.dumps(design, indent=2))

# the lane's files: release 1.5's list with the 16-bit wrapper after the 32-bit one
REL17_LANE_FILES := import json, sys; design = json.load(sys.stdin); files = design["files"]; \
    files.insert(files.index("rtl/ra_sram_2p.sv") + 1, "rtl/ra_sram_2p_16.sv"); print(json.dumps(design, indent=2))

rel17-sources: $(REL17)/design.json

$(REL17_RTL): $(REL17)/design.json

# the lane's design description: release 1.7's sources, the top's bench runs and defines, and the lane's
# constraints
$(REL17_LANE)/design.json: designs/ra_lane.json $(REL17)/design.json rel17.mk
	mkdir -p $(@D)
	python3 -c '$(REL17_LANE_FILES)' < $< \
	    | sed -e 's|"rtl/|"$(REL17_SRC)/rtl/|; s|"tb/|"$(REL17_SRC)/tb/|' \
	    -e 's|"period_ns": 7.518|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 7.518|"target_ns": $(GRADE_PERIOD)|' \
	    -e 's|"constraints/ra_lane/|"constraints/ra_lane_150r2/|' \
	    | python3 -c '$(REL14_TAKE_RUNS)' $(REL17)/design.json | python3 -c '$(REL17_MACROS)' > $@.new
	grep -q '"period_ns": $(GRADE_PERIOD)' $@.new
	grep -q '"$(REL17_SRC)/rtl/ra_sram_2p_16.sv"' $@.new
	mv $@.new $@

rel17-designs: $(REL17)/design.json $(REL17_LANE)/design.json

# both levels to GDS
rel17: rel17-designs
	$(MAKE) GRADE=150r2 all

rel17-lane: rel17-designs
	$(MAKE) GRADE=150r2 lane-gds lane-abstract

# sign-off of release 1.7's levels, the lane first
.PHONY: signoff-rel17-levels

signoff-rel17-levels:
	status=0; \
	signoff run signoff/ra_lane_150r2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(SIGNOFF_OUT)/ra_lane_150r2 || status=1; \
	signoff run signoff/lewes_ra_150r2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(SIGNOFF_OUT)/lewes_ra_150r2 || status=1; \
	exit $$status

include rel17_checks.mk

# placement draws of the lane, as in release 1.5: the flow's own draw is the placer's first seed in the lane's
# folder, two more take the next seeds in folders of their own, and the sign-off command times each draw
REL17_DRAWS := $(BUILD)/ra_lane_150r2-draws
REL17_DRAW_SEEDS := 2 3

.PHONY: rel17-draws
rel17-draws: rel17-designs
	$(call placement_draws,150r2,ra_lane_150r2,$(REL17_LANE),$(REL17_DRAWS),$(REL17_DRAW_SEEDS),$(REL17_RTL))
