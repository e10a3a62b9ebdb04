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
