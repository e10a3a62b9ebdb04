# release 1.2: the 150 MHz grade, a new layout of both levels from release 1.1's sources
# The grade's own folders are build/ra_lane_150 and build/lewes_ra_150, and make GRADE=150 runs the level
# targets on them. Releases 1.0 and 1.1 keep their folders and stages.

GRADE_PERIOD := 6.666
GRADE_LANE := $(BUILD)/ra_lane_150
GRADE_TOP := $(BUILD)/lewes_ra_150

.PHONY: grade grade-lane grade-designs

# design descriptions of the grade: release 1.1's sources and bench, the grade's constraints and its core clock
$(GRADE_TOP)/design.json: $(ECO)/design.json grade.mk
	mkdir -p $(@D)
	sed -e 's|"period_ns": 7.518|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 7.518|"target_ns": $(GRADE_PERIOD)|' \
	    -e 's|"constraints/lewes_ra/|"constraints/lewes_ra_150/|' $< > $@.new
	grep -q '"period_ns": $(GRADE_PERIOD)' $@.new
	mv $@.new $@

$(GRADE_LANE)/design.json: designs/ra_lane.json $(ECO)/design.json grade.mk
	mkdir -p $(@D)
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|; s|"tb/|"$(ECO_SRC)/tb/|' \
	    -e 's|"period_ns": 7.518|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 7.518|"target_ns": $(GRADE_PERIOD)|' \
	    -e 's|"constraints/ra_lane/|"constraints/ra_lane_150/|' $< > $@.new
	grep -q '"period_ns": $(GRADE_PERIOD)' $@.new
	mv $@.new $@

grade-designs: $(GRADE_TOP)/design.json $(GRADE_LANE)/design.json

# both levels of the grade to GDS
grade: grade-designs
	$(MAKE) GRADE=150 all

grade-lane: grade-designs
	$(MAKE) GRADE=150 lane-gds lane-abstract

# sign-off of the grade's levels, the lane first, with the bars and record of signoff-levels
.PHONY: signoff-grade signoff-grade-levels signoff-scripts-grade

signoff-grade-levels:
	status=0; \
	signoff run signoff/ra_lane_150.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(SIGNOFF_OUT)/ra_lane_150 || status=1; \
	signoff run signoff/lewes_ra_150.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(SIGNOFF_OUT)/lewes_ra_150 || status=1; \
	exit $$status

# The project's own scripts on the grade: its two levels and sign-off runs, release 1.1's patched RTL and
# bench at the grade's core period, and result folders of its own. The power table names the grade's last
# sign-off run in runs/runs.csv unless GRADE_POWER_RUN names another, and the IR maps under doc/ carry the
# grade in their names.
GRADE_POWER_RUN ?= $(call last_signoff_run,lewes_ra_150)
GRADE_CHECKS = GRADE=150 SIM_SOURCES=$(ECO_SRC) DESIGN_DESCRIPTION=$(GRADE_TOP)/design.json \
    CHECKS=$(GRADE_TOP)/scripts SIM_CHECKS=$(GRADE_TOP)/sim-checks WORST_PATHS=$(GRADE_TOP)/worst-paths \
    ANTENNA_STRICT=$(GRADE_TOP)/antenna-strict POWER_RUN="$(GRADE_POWER_RUN)" \
    TOP_LIMITS=signoff/lewes_ra_150.limits.toml IR_PICTURE='ir_{block}_150_{rail}.png'

signoff-scripts-grade: eco-sources grade-designs
	$(MAKE) -k signoff-scripts check-spares check-spares-bad-inputs spares-pictures $(GRADE_CHECKS)

# the grade alone: both levels to GDS, the command on each, and the project's scripts; release 1.0's top is built
# too, since the grade's top is held to its outline, ports and pins
signoff-grade:
	$(MAKE) all
	$(MAKE) grade
	status=0; \
	$(MAKE) signoff-grade-levels || status=1; \
	$(MAKE) signoff-scripts-grade || status=1; \
	exit $$status

# hand-off views of release 1.2, the grade's lane and top; make handoff writes release 1.3's (rel13.mk)
.PHONY: handoff-1.2
handoff-1.2: grade-designs
	$(MAKE) GRADE=150 handoff-levels HANDOFF=$(BUILD)/handoff-1.2

# the grade's layout pictures of the documents, with the spare cells marked, scaled down from the spare pictures
.PHONY: grade-pictures
grade-pictures: doc/layout_150.png doc/ra_lane_150.png
doc/layout_150.png: $(GRADE_TOP)/final_spares.png
	convert $< -resize 892x $@
doc/ra_lane_150.png: $(GRADE_LANE)/final_spares.png
	convert $< -resize 450x $@
