# release 1.1: the killed-device count in the END word, as an ECO on the released top

# release 1.1's own patches; the later releases' patches build on its copy (rel13.mk)
ECO_PATCHES := eco/01_results_killed_count.patch eco/02_bench_killed_count.patch
ECO_COPIED := rtl tb tests design.json

.PHONY: eco-sources eco-synth

# patched copy of the sources, with a design description that names the copy
$(ECO)/src.sha256: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null) FORCE
	$(call digest)
$(ECO)/design.json: $(ECO)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|; s|"tb/|"$(ECO_SRC)/tb/|' $(ECO_SRC)/design.json > $@

eco-sources: $(ECO)/design.json

$(ECO_RTL): $(ECO)/design.json

# synthesis of the patched RTL, with the lane as the released block
$(ECO)/1_synth.sha256: $(ECO_RTL) $(wildcard constraints/lewes_ra/*.sdc) tools/synth.tcl $(LANE)/ra_lane_slow.lib FORCE
	$(call digest,$(SYNTH_DONT_USE) $(lewes_ra_SYNTH_CLEAR_INPUTS))
$(ECO)/1_synth.v: $(ECO)/1_synth.sha256
	$(call synthesize,lewes_ra,$(ECO_RTL),$(TOP_SDC),$(SLOW_LIBS) $(LANE)/ra_lane_slow.lib,$(CELL_LEF) \
	    $(SRAM_LEF) $(LANE)/ra_lane.lef,$(ECO))

eco-synth: $(ECO)/1_synth.v

# the patch: changed and added registers and the cones that they need, against the released layout
ECO_LIBERTY := $(SLOW_LIBS) $(LANE)/ra_lane_slow.lib

$(ECO)/eco_patch.tcl: $(ECO)/1_synth.v $(TOP)/final.v $(ECO_LIBERTY) flow/lib/eco_cones.py
	python3 flow/lib/eco_cones.py --new $(ECO)/1_synth.v --layout $(TOP)/final.v --top lewes_ra \
	    --clocks clk host_clk tck --hold scan_en --liberty $(ECO_LIBERTY) --patch $@.new --report $(ECO)/eco_patch.rpt
	mv $@.new $@

# layout stages of the ECO, on the released top's final database
ECO_STAGE_INPUTS := $(ECO)/eco_patch.tcl $(TOP)/10_final.odb $(TOP)/scan_chains.txt $(TOP)/final.spef \
    $(wildcard constraints/lewes_ra/*.sdc) $(FLOW_LIB) flow/lewes_ra/setup.tcl flow/lewes_ra_eco/setup.tcl \
    $(TOP_LANE_VIEWS)
ECO_SETTINGS := FLOW_NETLIST=$(ECO)/1_synth.v FLOW_SDC=$(TOP_SDC) FLOW_ECO_START=$(TOP)/10_final.odb \
    FLOW_ECO_PATCH=$(ECO)/eco_patch.tcl FLOW_ECO_CHAINS=$(TOP)/scan_chains.txt FLOW_ECO_SPEF=$(TOP)/final.spef

$(ECO)/%: FLOW_NETLIST = $(ECO)/1_synth.v
$(ECO)/%: FLOW_SDC = $(TOP_SDC)
$(ECO)/%: FLOW_LANE_LEF = $(LANE)/ra_lane.lef
$(ECO)/%: FLOW_LANE_LIB = $(LANE)/ra_lane_slow.lib
$(ECO)/%: FLOW_LANE_CHAINS = $(LANE)/scan_chains.txt
$(ECO)/%: export FLOW_ECO_START = $(TOP)/10_final.odb
$(ECO)/%: export FLOW_ECO_PATCH = $(ECO)/eco_patch.tcl
$(ECO)/%: export FLOW_ECO_CHAINS = $(TOP)/scan_chains.txt
$(ECO)/%: export FLOW_ECO_SPEF = $(TOP)/final.spef

$(ECO)/11_eco.sha256: $(ECO_STAGE_INPUTS) flow/lib/functional_eco.tcl FORCE
	$(call digest,$(ECO_SETTINGS))
$(ECO)/11_eco.odb: $(ECO)/11_eco.sha256
	$(call layout,lewes_ra_eco,flow/lib/functional_eco.tcl,$(ECO)/11_eco.log)
$(ECO)/scan_chains.txt: $(ECO)/11_eco.odb

.PHONY: eco-place
eco-place: $(ECO)/11_eco.odb

$(ECO)/12_eco_route.sha256: $(ECO)/11_eco.odb $(ECO_STAGE_INPUTS) flow/lib/eco_route.tcl FORCE
	$(call digest,$(ECO_SETTINGS))
$(ECO)/12_eco_route.odb: $(ECO)/12_eco_route.sha256
	$(call layout,lewes_ra_eco,flow/lib/eco_route.tcl,$(ECO)/12_eco_route.log)

$(ECO)/13_eco_timing.sha256: $(ECO)/12_eco_route.odb $(ECO_STAGE_INPUTS) flow/lib/eco_timing.tcl FORCE
	$(call digest,$(ECO_SETTINGS))
$(ECO)/13_eco_timing.odb: $(ECO)/13_eco_timing.sha256
	$(call layout,lewes_ra_eco,flow/lib/eco_timing.tcl,$(ECO)/13_eco_timing.log)

$(ECO)/14_final.sha256: $(ECO)/13_eco_timing.odb $(ECO_STAGE_INPUTS) flow/lib/eco_final.tcl FORCE
	$(call digest,$(ECO_SETTINGS))
$(ECO)/14_final.odb: $(ECO)/14_final.sha256
	$(call layout,lewes_ra_eco,flow/lib/eco_final.tcl,$(ECO)/14_final.log)
$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/final.clock.rpt: $(ECO)/14_final.odb

# GDS of the changed top, streamed and merged as the released top's
$(ECO)/final.gds: $(ECO)/final.def $(ECO)/14_final.odb flow/lib/stream.py $(LANE)/final.gds
	klayout -b -r flow/lib/stream.py -rd design=lewes_ra -rd def_file=$(ECO)/final.def -rd output=$@ \
	    -rd lefs="$(STREAM_LEFS) $(LANE)/ra_lane.lef" -rd gds="$(STREAM_GDS) $(LANE)/final.gds" \
	    -rd layer_map=$(STREAM_MAP) > $(ECO)/stream.log 2>&1 || { tail -20 $(ECO)/stream.log; exit 1; }
	tail -3 $(ECO)/stream.log

.PHONY: eco-route eco-final eco
eco-route: $(ECO)/12_eco_route.odb
eco-final: $(ECO)/14_final.odb
eco: $(ECO)/final.gds

# hand-off views of the changed top, written as the released top's, from the ECO's final database
# The abstract script opens the final stage by the released flow's name.
$(ECO)/10_final.odb: $(ECO)/14_final.odb
	cp $< $@

$(ECO)/handoff/views.sha256: $(ECO)/final.def $(wildcard constraints/lewes_ra/*.sdc) $(FLOW_LIB) flow/lib/handoff.tcl \
    flow/lib/handoff_constraints.tcl flow/lewes_ra/setup.tcl flow/lewes_ra_eco/setup.tcl $(TOP_LANE_VIEWS) \
    $(LANE)/ra_lane_typ.lib FORCE
	$(call digest)
$(ECO)/handoff/lewes_ra_nom.spef: $(ECO)/handoff/views.sha256
	$(call layout,lewes_ra_eco,flow/lib/handoff.tcl,$(ECO)/handoff/parasitics.log)
$(ECO)/handoff/lewes_ra.v $(ECO)/handoff/lewes_ra.pg.v: $(ECO)/handoff/lewes_ra_nom.spef
$(ECO)/handoff/lewes_ra_%.sdc: $(ECO)/handoff/lewes_ra_nom.spef
	FLOW_SDC=constraints/lewes_ra/$*.sdc $(call layout,lewes_ra_eco,flow/lib/handoff_constraints.tcl,$(ECO)/handoff/$*.log)

$(ECO)/abstract.sha256: $(ECO)/10_final.odb $(ECO)/handoff/lewes_ra_nom.spef $(wildcard constraints/lewes_ra/*.sdc) \
    $(FLOW_LIB) flow/lib/abstract.tcl flow/lewes_ra/setup.tcl flow/lewes_ra_eco/setup.tcl $(TOP_LANE_VIEWS) \
    $(LANE)/ra_lane_typ.lib FORCE
	$(call digest)
$(ECO)/lewes_ra.lef: $(ECO)/abstract.sha256
	FLOW_PLAIN_ABSTRACT=1 FLOW_CORNER=slow $(call layout,lewes_ra_eco,flow/lib/abstract.tcl,$(ECO)/abstract_slow.log)
	FLOW_PLAIN_ABSTRACT=1 FLOW_CORNER=typ $(call layout,lewes_ra_eco,flow/lib/abstract.tcl,$(ECO)/abstract_typ.log)
	FLOW_PLAIN_ABSTRACT=1 FLOW_CORNER=fast $(call layout,lewes_ra_eco,flow/lib/abstract.tcl,$(ECO)/abstract_fast.log)
$(ECO)/lewes_ra_slow.lib $(ECO)/lewes_ra_typ.lib $(ECO)/lewes_ra_fast.lib: $(ECO)/lewes_ra.lef

# the changed area with the ECO's cells highlighted
$(ECO)/eco_cells.png: $(ECO)/final.def $(ECO)/14_final.odb flow/lib/eco_picture.tcl flow/lib/picture_layout.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CELLS=$(ECO)/eco_cells.txt PICTURE_FILE=$@ PICTURE_MARGIN=20 \
	PICTURE_RESOLUTION=0.1 PICTURE_LEFS="$(LANE)/ra_lane.lef" openroad -exit -no_init -threads $(THREADS) \
	    flow/lib/eco_picture.tcl > $(ECO)/eco_picture.log 2>&1 || { tail -20 $(ECO)/eco_picture.log; exit 1; }
	test -s $@
