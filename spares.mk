# spare cells for metal-only changes in release 1.2: the check on both levels, its bad inputs and the pictures

.PHONY: check-spares check-spares-bad-inputs spares-pictures

SPARES := $(CHECKS)/spares
SPARES_LANE_LAYOUT ?= $(BUILD)/ra_lane_150/final.def
SPARES_TOP_LAYOUT ?= $(BUILD)/lewes_ra_150/final.def
SPARES_LANE_LEF ?= $(BUILD)/ra_lane_150/ra_lane.lef
SPARES_LANE_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(GRADE_SRAM_LEFS)
# the top's spares in use, one name a line (release 1.3), which the check sets aside and counts
SPARES_USED ?=
SPARES_TOP_LEFS = $(SPARES_LANE_LEFS) $(SPARES_LANE_LEF)

# $(call spares_session,BLOCK,LAYOUT,LEFS,LOG): one session of the spare check, which prints the groups and
# items or the end of its log, and leaves a mark when it fails
define spares_session
	SPARES_BLOCK=$(1) SPARES_LAYOUT=$(2) SPARES_LEFS="$(3)" SPARES_USED=$(if $(filter lewes_ra,$(1)),$(SPARES_USED)) \
	    $(call layout_script,scripts/check_spares.tcl,$(4)) || touch $(SPARES)/check/failed
	grep '^group\|^PASS\|^FAIL' $(4) || tail -5 $(4)
endef

check-spares: $(SPARES_LANE_LAYOUT) $(SPARES_TOP_LAYOUT) $(SPARES_LANE_LEF) scripts/check_spares.tcl
	rm -rf $(SPARES)/check
	mkdir -p $(SPARES)/check
	$(call spares_session,ra_lane,$(SPARES_LANE_LAYOUT),$(SPARES_LANE_LEFS),$(SPARES)/check/ra_lane.log)
	$(call spares_session,lewes_ra,$(SPARES_TOP_LAYOUT),$(SPARES_TOP_LEFS),$(SPARES)/check/lewes_ra.log)
	test ! -e $(SPARES)/check/failed

# Each bad copy of a level's layout must fail the spare check at the item that it breaks: groups removed until
# the spares fall under 1.5%, one group's XOR2 deleted, every group near the southwest corner deleted, a NAND2
# input left open, an inverter output on a net, a flop's reset tied low, a group moved to the die's middle,
# and every spare deleted.
SPARES_FAULTS := few:count no_xor:kinds empty_window:windows untied:inputs driven_output:outputs \
    reset_low:inputs stray_group:placement no_spares:groups

# $(call spares_faults,BLOCK,LAYOUT,LEFS)
define spares_faults
	rm -rf $(SPARES)/bad-inputs/$(1)
	mkdir -p $(SPARES)/bad-inputs/$(1)
	for case in $(SPARES_FAULTS); do \
	    fault=$${case%%:*}; item=$${case#*:}; copy=$(SPARES)/bad-inputs/$(1)/$$fault; \
	    FAULT_KIND=$$fault FAULT_LAYOUT=$(2) FAULT_OUTPUT=$$copy.def FAULT_LEFS="$(3)" \
	        $(call layout_script,tests/cases/spares_fault.tcl,$$copy.write.log) \
	        || { tail -5 $$copy.write.log; exit 1; }; \
	    if SPARES_BLOCK=$(1) SPARES_LAYOUT=$$copy.def SPARES_LEFS="$(3)" \
	        $(call layout_script,scripts/check_spares.tcl,$$copy.log); then \
	        echo "the spare check passed $$fault"; exit 1; \
	    fi; \
	    grep "^FAIL $(1) $$item:" $$copy.log || { echo "$$fault did not fail the $$item item"; exit 1; }; \
	done
endef

check-spares-bad-inputs: $(SPARES_LANE_LAYOUT) $(SPARES_TOP_LAYOUT) $(SPARES_LANE_LEF) scripts/check_spares.tcl \
    tests/cases/spares_fault.tcl
	$(call spares_faults,ra_lane,$(SPARES_LANE_LAYOUT),$(SPARES_LANE_LEFS))
	$(call spares_faults,lewes_ra,$(SPARES_TOP_LAYOUT),$(SPARES_TOP_LEFS))

# the final layouts with the spare cells highlighted, of the grade, of its rev B (releases 1.4 and 1.5) and of the
# derivatives (releases 1.6 and 1.7), whose R2 lane takes the 16-bit macro's view as well
SPARES_PICTURES := $(BUILD)/ra_lane_150/final_spares.png $(BUILD)/lewes_ra_150/final_spares.png
REL14_SPARES_PICTURES := $(BUILD)/ra_lane_150b/final_spares.png $(BUILD)/lewes_ra_150b/final_spares.png
REL15_SPARES_PICTURES := $(BUILD)/ra_lane_150b2/final_spares.png $(BUILD)/lewes_ra_150b2/final_spares.png
REL16_SPARES_PICTURES := $(BUILD)/lewes_ra_150q/final_spares.png
REL17_SPARES_PICTURES := $(BUILD)/ra_lane_150r2/final_spares.png $(BUILD)/lewes_ra_150r2/final_spares.png

spares-pictures: $(SPARES_PICTURES)

$(BUILD)/ra_lane_150/final_spares.png: SPARES_PICTURE_RESOLUTION := 0.5
$(BUILD)/lewes_ra_150/final_spares.png: SPARES_PICTURE_RESOLUTION := 1.0
$(BUILD)/lewes_ra_150/final_spares.png: SPARES_PICTURE_LEFS = $(SPARES_LANE_LEF)
$(BUILD)/lewes_ra_150/final_spares.png: $(SPARES_LANE_LEF)
$(BUILD)/ra_lane_150b/final_spares.png: SPARES_PICTURE_RESOLUTION := 0.5
$(BUILD)/lewes_ra_150b/final_spares.png: SPARES_PICTURE_RESOLUTION := 1.0
$(BUILD)/lewes_ra_150b/final_spares.png: SPARES_PICTURE_LEFS = $(BUILD)/ra_lane_150b/ra_lane.lef
$(BUILD)/lewes_ra_150b/final_spares.png: $(BUILD)/ra_lane_150b/ra_lane.lef
$(BUILD)/ra_lane_150b2/final_spares.png: SPARES_PICTURE_RESOLUTION := 0.5
$(BUILD)/lewes_ra_150b2/final_spares.png: SPARES_PICTURE_RESOLUTION := 1.0
$(BUILD)/lewes_ra_150b2/final_spares.png: SPARES_PICTURE_LEFS = $(BUILD)/ra_lane_150b2/ra_lane.lef
$(BUILD)/lewes_ra_150b2/final_spares.png: $(BUILD)/ra_lane_150b2/ra_lane.lef
$(BUILD)/lewes_ra_150q/final_spares.png: SPARES_PICTURE_RESOLUTION := 1.0
$(BUILD)/lewes_ra_150q/final_spares.png: SPARES_PICTURE_LEFS = $(BUILD)/ra_lane_150b2/ra_lane.lef
$(BUILD)/lewes_ra_150q/final_spares.png: $(BUILD)/ra_lane_150b2/ra_lane.lef
$(BUILD)/ra_lane_150r2/final_spares.png: SPARES_PICTURE_RESOLUTION := 0.5
$(BUILD)/ra_lane_150r2/final_spares.png: SPARES_PICTURE_LEFS = $(SRAM16_LEF)
$(BUILD)/lewes_ra_150r2/final_spares.png: SPARES_PICTURE_RESOLUTION := 1.0
$(BUILD)/lewes_ra_150r2/final_spares.png: SPARES_PICTURE_LEFS = $(BUILD)/ra_lane_150r2/ra_lane.lef
$(BUILD)/lewes_ra_150r2/final_spares.png: $(BUILD)/ra_lane_150r2/ra_lane.lef
$(SPARES_PICTURES) $(REL14_SPARES_PICTURES) $(REL15_SPARES_PICTURES) $(REL16_SPARES_PICTURES) \
    $(REL17_SPARES_PICTURES): $(BUILD)/%/final_spares.png: $(BUILD)/%/final.def \
    flow/lib/spares_picture.tcl flow/lib/picture_layout.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=$(SPARES_PICTURE_RESOLUTION) \
	PICTURE_LEFS="$(SPARES_PICTURE_LEFS)" openroad -exit -no_init -threads $(THREADS) flow/lib/spares_picture.tcl \
	    > $(@D)/spares_picture.log 2>&1 || { tail -20 $(@D)/spares_picture.log; exit 1; }
	test -s $@
