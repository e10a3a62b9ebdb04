# release 1.3: a metal-only ECO of the 150 MHz grade's routed top, made of its spare cells: the memory test flag
# in bit 47 of the END word and IDCODE version 2. The lane is the grade's, unchanged.

REL13 := $(BUILD)/lewes_ra_150_eco
REL13_SRC := $(REL13)/src
REL13_PATCHES := eco/03_end_flag_idcode.patch eco/04_bench_end_flag.patch
REL13_RTL := $(addprefix $(REL13_SRC)/,$(RTL))

.PHONY: rel13-sources

# release 1.1's patched copy with the release's own patches, and a design description at the grade's core period
# with the grade's constraints
$(REL13)/src.sha256: $(REL13_PATCHES) $(ECO)/design.json FORCE
	$(call digest)
$(REL13)/design.json: $(REL13)/src.sha256
	rm -rf $(REL13_SRC)
	mkdir -p $(REL13_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(REL13_SRC)/
	for patch in $(REL13_PATCHES); do patch -s -p1 -d $(REL13_SRC) < $$patch; done
	sed -e 's|"rtl/|"$(REL13_SRC)/rtl/|; s|"tb/|"$(REL13_SRC)/tb/|' \
	    -e 's|"period_ns": 7.518|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 7.518|"target_ns": $(GRADE_PERIOD)|' \
	    -e 's|"constraints/lewes_ra/|"constraints/lewes_ra_150/|' $(REL13_SRC)/design.json > $@.new
	grep -q '"period_ns": $(GRADE_PERIOD)' $@.new
	mv $@.new $@

rel13-sources: $(REL13)/design.json

$(REL13_RTL): $(REL13)/design.json

# synthesis of the patched RTL, with the grade's lane as the released block
REL13_SDC := constraints/lewes_ra_150/func.sdc
REL13_LANE_LIB := $(GRADE_LANE)/ra_lane_slow.lib

$(REL13)/1_synth.sha256: $(REL13_RTL) $(wildcard constraints/lewes_ra_150/*.sdc constraints/lewes_ra/*.sdc) \
    tools/synth.tcl $(REL13_LANE_LIB) FORCE
	$(call digest,$(SYNTH_DONT_USE) $(lewes_ra_SYNTH_CLEAR_INPUTS))
$(REL13)/1_synth.v: $(REL13)/1_synth.sha256
	$(call synthesize,lewes_ra,$(REL13_RTL),$(REL13_SDC),$(SLOW_LIBS) $(REL13_LANE_LIB),$(CELL_LEF) \
	    $(SRAM_LEF) $(GRADE_LANE)/ra_lane.lef,$(REL13))

.PHONY: rel13-synth
rel13-synth: $(REL13)/1_synth.v

# the patch: the cones of the changed registers against the released grade top, then mapped onto the spare kinds
# and set on the spares. The comparison takes a net with few ones as a partner, and a gate over two layout nets
# before a copied cell, so that the cones stay small; the equivalence check proves the result. Nets with wire on
# the held layers, and nets at the fanout limit, are taken last.
REL13_LIBERTY := $(SLOW_LIBS) $(REL13_LANE_LIB)
REL13_SPARE_CELLS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_1 sg13g2_buf_1 \
    sg13g2_mux2_1 sg13g2_xor2_1
REL13_HELD_LAYERS := Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2

$(REL13)/cone_patch.tcl: $(REL13)/1_synth.v $(GRADE_TOP)/final.v $(REL13_LIBERTY) $(REL13)/held_nets.txt \
    flow/lib/eco_cones.py
	python3 flow/lib/eco_cones.py --new $(REL13)/1_synth.v --layout $(GRADE_TOP)/final.v --top lewes_ra \
	    --clocks clk host_clk tck --hold scan_en --liberty $(REL13_LIBERTY) --patterns 32768 --min-ones 16 \
	    --pairs 200 --avoid $(REL13)/held_nets.txt --fanout-limit 8 --patch $@.new --report $(REL13)/cone_patch.rpt
	mv $@.new $@

$(REL13)/cone.v: $(REL13)/cone_patch.tcl $(GRADE_TOP)/final.v $(GRADE_TOP)/final.def flow/lib/eco_spares.py
	python3 flow/lib/eco_spares.py cone --liberty $(REL13_LIBERTY) --cone-patch $< --verilog $@ \
	    --json $(REL13)/cone.json --layout $(GRADE_TOP)/final.v --def-file $(GRADE_TOP)/final.def \
	    --clocks clk host_clk tck
$(REL13)/cone.json: $(REL13)/cone.v

$(REL13)/cone_mapped.v: $(REL13)/cone.v tools/spare_map.tcl
	$(call spare_map,$<,$@,$(word 1,$(SLOW_LIBS)),$(REL13_SPARE_CELLS))

$(REL13)/spare_patch.tcl: $(REL13)/cone_mapped.v $(REL13)/cone.json $(GRADE_TOP)/final.v $(GRADE_TOP)/final.def \
    $(REL13)/clock_leaves.txt $(REL13)/held_nets.txt flow/lib/eco_spares.py
	python3 flow/lib/eco_spares.py place --liberty $(REL13_LIBERTY) --json $(REL13)/cone.json --mapped $< \
	    --layout $(GRADE_TOP)/final.v --def-file $(GRADE_TOP)/final.def --clocks clk host_clk tck \
	    --clock-leaves $(REL13)/clock_leaves.txt --avoid $(REL13)/held_nets.txt --patch $@.new \
	    --report $(REL13)/spare_patch.rpt --flops $(REL13)/spare_flops.txt
	mv $@.new $@

$(REL13)/held_nets.txt: $(GRADE_TOP)/final.def flow/lib/held_nets.py
	python3 flow/lib/held_nets.py $< $@ $(REL13_HELD_LAYERS)

# the free-running clock leaves that a new flop may join
$(REL13)/clock_leaves.sha256: $(GRADE_TOP)/10_final.odb $(GRADE_TOP)/final.spef \
    $(wildcard constraints/lewes_ra_150/*.sdc constraints/lewes_ra/*.sdc) flow/lib/flow.tcl tools/layout.tcl \
    flow/lib/grade.tcl flow/lewes_ra/setup.tcl flow/lewes_ra_150/setup.tcl flow/lewes_ra_150_eco/setup.tcl \
    $(GRADE_LANE)/ra_lane.lef $(GRADE_LANE)/ra_lane_slow.lib $(GRADE_LANE)/ra_lane_fast.lib flow/lib/clock_leaves.tcl FORCE
	$(call digest,$(REL13_SETTINGS))
$(REL13)/clock_leaves.txt: $(REL13)/clock_leaves.sha256
	$(call layout,lewes_ra_150_eco,flow/lib/clock_leaves.tcl,$(REL13)/clock_leaves.log)

$(REL13)/spare_flops.txt: $(REL13)/spare_patch.tcl

.PHONY: rel13-patch
rel13-patch: $(REL13)/spare_patch.tcl $(REL13)/held_nets.txt

# layout stages on the released grade top's final database
REL13_STAGE_INPUTS := $(REL13)/spare_patch.tcl $(REL13)/held_nets.txt $(GRADE_TOP)/10_final.odb \
    $(GRADE_TOP)/final.spef $(wildcard constraints/lewes_ra_150/*.sdc constraints/lewes_ra/*.sdc) flow/lib/flow.tcl \
    tools/layout.tcl flow/lib/grade.tcl flow/lewes_ra/setup.tcl flow/lewes_ra_150/setup.tcl \
    flow/lewes_ra_150_eco/setup.tcl $(GRADE_LANE)/ra_lane.lef $(GRADE_LANE)/ra_lane_slow.lib \
    $(GRADE_LANE)/ra_lane_fast.lib $(GRADE_LANE)/final.clock.rpt
REL13_SETTINGS := FLOW_ECO_START=$(GRADE_TOP)/10_final.odb FLOW_ECO_PATCH=$(REL13)/spare_patch.tcl \
    FLOW_ECO_SPEF=$(GRADE_TOP)/final.spef FLOW_ECO_HELD=$(REL13)/held_nets.txt

$(REL13)/%: FLOW_NETLIST = $(REL13)/1_synth.v
$(REL13)/%: FLOW_SDC = $(REL13_SDC)
$(REL13)/%: FLOW_LANE_LEF = $(GRADE_LANE)/ra_lane.lef
$(REL13)/%: FLOW_LANE_LIB = $(GRADE_LANE)/ra_lane_slow.lib
$(REL13)/%: FLOW_LANE_CHAINS = $(GRADE_LANE)/scan_chains.txt
$(REL13)/%: export FLOW_ECO_START = $(GRADE_TOP)/10_final.odb
$(REL13)/%: export FLOW_ECO_PATCH = $(REL13)/spare_patch.tcl
$(REL13)/%: export FLOW_ECO_SPEF = $(GRADE_TOP)/final.spef
$(REL13)/%: export FLOW_ECO_HELD = $(REL13)/held_nets.txt

$(REL13)/11_spare_patch.sha256: $(REL13_STAGE_INPUTS) flow/lib/spare_eco.tcl FORCE
	$(call digest,$(REL13_SETTINGS))
$(REL13)/11_spare_patch.odb: $(REL13)/11_spare_patch.sha256
	$(call layout,lewes_ra_150_eco,flow/lib/spare_eco.tcl,$(REL13)/11_spare_patch.log)

.PHONY: rel13-place
rel13-place: $(REL13)/11_spare_patch.odb

$(REL13)/12_spare_route.sha256: $(REL13)/11_spare_patch.odb $(REL13_STAGE_INPUTS) flow/lib/spare_route.tcl FORCE
	$(call digest,$(REL13_SETTINGS))
$(REL13)/12_spare_route.odb: $(REL13)/12_spare_route.sha256
	$(call layout,lewes_ra_150_eco,flow/lib/spare_route.tcl,$(REL13)/12_spare_route.log)

$(REL13)/13_final.sha256: $(REL13)/12_spare_route.odb $(REL13_STAGE_INPUTS) flow/lib/spare_final.tcl FORCE
	$(call digest,$(REL13_SETTINGS))
$(REL13)/13_final.odb: $(REL13)/13_final.sha256
	$(call layout,lewes_ra_150_eco,flow/lib/spare_final.tcl,$(REL13)/13_final.log)
$(REL13)/final.def $(REL13)/final.v $(REL13)/final.spef $(REL13)/final.clock.rpt: $(REL13)/13_final.odb

.PHONY: rel13-route rel13-final
rel13-route: $(REL13)/12_spare_route.odb
rel13-final: $(REL13)/13_final.odb

# GDS of the changed top, streamed and merged as the grade's top
$(REL13)/final.gds: $(REL13)/final.def $(REL13)/13_final.odb flow/lib/stream.py $(GRADE_LANE)/final.gds
	klayout -b -r flow/lib/stream.py -rd design=lewes_ra -rd def_file=$(REL13)/final.def -rd output=$@ \
	    -rd lefs="$(STREAM_LEFS) $(GRADE_LANE)/ra_lane.lef" -rd gds="$(STREAM_GDS) $(GRADE_LANE)/final.gds" \
	    -rd layer_map=$(STREAM_MAP) > $(REL13)/stream.log 2>&1 || { tail -20 $(REL13)/stream.log; exit 1; }
	tail -3 $(REL13)/stream.log

.PHONY: rel13
rel13: $(REL13)/final.gds $(REL13)/design.json

# The project's own scripts on release 1.3's top: its views and sign-off run, the patched RTL and bench, result
# folders of its own, the grade's lane, and the flag flop named outside the chains. The power table names the
# release's last sign-off run in runs/runs.csv unless REL13_POWER_RUN names another.
REL13_POWER_RUN ?= $(call last_signoff_run,lewes_ra_150_eco)
REL13_CHECKS = GRADE=150 TOP_FINAL=$(REL13)/final TOP_SYNTH=$(REL13)/1_synth.v TOP_CHAINS=$(GRADE_TOP)/scan_chains.txt \
    TOP_PLACED_DEF=$(REL13)/final.def TOP_FAULT_LAYOUT=$(REL13)/final.def \
    TOP_SIGNOFF=$(SIGNOFF_OUT)/lewes_ra_150_eco SIM_SOURCES=$(REL13_SRC) DESIGN_DESCRIPTION=$(REL13)/design.json \
    CHECKS=$(REL13)/scripts SIM_CHECKS=$(REL13)/sim-checks WORST_PATHS=$(REL13)/worst-paths \
    ANTENNA_STRICT=$(REL13)/antenna-strict POWER_RUN="$(REL13_POWER_RUN)" TOP_LIMITS=signoff/lewes_ra_150.limits.toml \
    IR_PICTURE='ir_{block}_13_{rail}.png' SPARES_TOP_LAYOUT=$(REL13)/final.def SPARES_USED=$(REL13)/eco_cells.txt \
    OUTSIDE_CHAINS=$(REL13)/spare_flops.txt FLAG_STATE_rtl=$(REL13_FLAG_RTL) 'FLAG_STATE_synth=$(REL13_FLAG_SYNTH)' \
    FLAG_STATE_final=$(REL13_FLAG_FINAL) MBIST_IDCODE=20A01001

# the flag register in each view, for the four-state reset check: the synthesized netlist names it by an escaped
# name, and the final netlist by the spare flop that the ECO takes
REL13_FLAG_RTL := lewes_ra_reset_x_tb.dut.u_results.test_ran
REL13_FLAG_SYNTH := lewes_ra_reset_x_tb.dut.\u_results.test_ran
REL13_FLAG_FINAL = lewes_ra_reset_x_tb.dut.$(shell cut -f1 $(REL13)/spare_flops.txt 2>/dev/null).Q

.PHONY: signoff-scripts-rel13
signoff-scripts-rel13: rel13-sources grade-designs
	$(MAKE) -k signoff-scripts check-spares rel13-endpoints flag-probe-bad-input flag-probe-bad-synth rel13-masks \
	    rel13-masks-bad-input $(REL13_CHECKS)

# hand-off views of release 1.3's top, written as the grade top's, from the ECO's final database; the lane's views
# are the grade's
REL13_LANE_VIEWS := $(GRADE_LANE)/ra_lane.lef $(GRADE_LANE)/ra_lane_slow.lib $(GRADE_LANE)/ra_lane_fast.lib \
    $(GRADE_LANE)/scan_chains.txt $(GRADE_LANE)/final.clock.rpt $(GRADE_LANE)/ra_lane_typ.lib
$(eval $(call handoff_views,lewes_ra,$(REL13),$(REL13_LANE_VIEWS) flow/lewes_ra_150_eco/setup.tcl \
    flow/lewes_ra_150/setup.tcl flow/lib/grade.tcl,lewes_ra_150_eco,lewes_ra_150))

# The abstract script opens the final stage by the released flow's name.
$(REL13)/10_final.odb: $(REL13)/13_final.odb
	cp $< $@

$(REL13)/abstract.sha256: $(REL13)/10_final.odb $(REL13)/handoff/lewes_ra_nom.spef \
    $(wildcard constraints/lewes_ra_150/*.sdc constraints/lewes_ra/*.sdc) flow/lib/flow.tcl tools/layout.tcl \
    flow/lib/abstract.tcl flow/lewes_ra/setup.tcl flow/lewes_ra_150/setup.tcl flow/lewes_ra_150_eco/setup.tcl \
    flow/lib/grade.tcl $(REL13_LANE_VIEWS) FORCE
	$(call digest)
$(REL13)/lewes_ra.lef: $(REL13)/abstract.sha256
	FLOW_PLAIN_ABSTRACT=1 FLOW_CORNER=slow $(call layout,lewes_ra_150_eco,flow/lib/abstract.tcl,$(REL13)/abstract_slow.log)
	FLOW_PLAIN_ABSTRACT=1 FLOW_CORNER=typ $(call layout,lewes_ra_150_eco,flow/lib/abstract.tcl,$(REL13)/abstract_typ.log)
	FLOW_PLAIN_ABSTRACT=1 FLOW_CORNER=fast $(call layout,lewes_ra_150_eco,flow/lib/abstract.tcl,$(REL13)/abstract_fast.log)
$(REL13)/lewes_ra_slow.lib $(REL13)/lewes_ra_typ.lib $(REL13)/lewes_ra_fast.lib: $(REL13)/lewes_ra.lef

# release 1.3's views, the grade's lane and the changed top, each copied, held to be there and read back, in
# build/handoff-1.3; the lane's views need the grade's settings. make handoff writes release 1.4's (rel14.mk).
.PHONY: handoff-1.3 handoff-1.3-views
handoff-1.3: rel13-sources grade-designs
	$(MAKE) GRADE=150 handoff-1.3-views HANDOFF=$(BUILD)/handoff-1.3

handoff-1.3-views: $(call handoff_files,ra_lane,$(GRADE_LANE)) $(call handoff_files,lewes_ra,$(REL13)) \
    scripts/check_handoff.tcl
	rm -rf $(HANDOFF)
	$(call collect_views,ra_lane,$(GRADE_LANE))
	$(call collect_views,lewes_ra,$(REL13),$(HANDOFF)/ra_lane/ra_lane)
	ls -l $(HANDOFF)/*

# the spine with the spares that the ECO uses highlighted
$(REL13)/eco_cells.png: $(REL13)/final.def $(REL13)/13_final.odb flow/lib/eco_picture.tcl flow/lib/picture_layout.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_CELLS=$(REL13)/eco_cells.txt PICTURE_FILE=$@ PICTURE_MARGIN=40 \
	PICTURE_RANK=0 PICTURE_RESOLUTION=0.5 PICTURE_LEFS="$(GRADE_LANE)/ra_lane.lef" openroad -exit -no_init \
	    -threads $(THREADS) flow/lib/eco_picture.tcl > $(REL13)/eco_picture.log 2>&1 \
	    || { tail -20 $(REL13)/eco_picture.log; exit 1; }
	test -s $@
$(REL13)/eco_cells_marked.png: $(REL13)/eco_cells.png flow/lib/mark_cells.py
	python3 flow/lib/mark_cells.py --def-file $(REL13)/final.def --cells $(REL13)/eco_cells.txt \
	    --log $(REL13)/eco_picture.log --resolution 0.5 --picture $< --output $@
doc/eco_1.3.png: $(REL13)/eco_cells_marked.png
	convert $< -resize 1600x $@

# setup and hold slack at the ECO's changed endpoints, before (release 1.2's sign-off run) and after, in every
# mode and corner; a pin that the run lacks or an unread session fails the target
REL13_ENDPOINTS = u_tap.data_shift\[28\]$$_DFFE_PP_/D u_tap.data_shift\[29\]$$_DFFE_PP_/D \
    u_results.push_data\[47\]$$_DFFE_PP_/D $(shell cut -f1 $(REL13)/spare_flops.txt 2>/dev/null | sed 's|$$|/D|')
.PHONY: rel13-endpoints
rel13-endpoints: $(REL13)/spare_flops.txt
	mkdir -p $(REL13)/scripts
	status=0; \
	for run in lewes_ra_150 lewes_ra_150_eco; do \
	    for corner in slow typ fast; do \
	        for mode in func shift mbist; do \
	            ENDPOINT_RUN=$(SIGNOFF_OUT)/$$run ENDPOINT_MODE=$$mode ENDPOINT_CORNER=$$corner \
	            ENDPOINT_CELL_LIBS=$(WORST_CELL_LIBS) ENDPOINT_LANE_VIEWS=$(GRADE_LANE) \
	            ENDPOINT_CONSTRAINTS=constraints/lewes_ra_150 ENDPOINT_PINS='$(REL13_ENDPOINTS)' \
	            openroad -no_init -threads $(THREADS) -exit scripts/eco_endpoints.tcl \
	                > $(REL13)/scripts/endpoints_$${run}_$${mode}_$$corner.log 2>&1 || status=1; \
	            grep -c '^ENDPOINT' $(REL13)/scripts/endpoints_$${run}_$${mode}_$$corner.log | grep -qx $(words $(REL13_ENDPOINTS)) \
	                || { echo "endpoints: $$run $$mode $$corner gave no full table"; status=1; }; \
	            sed "s/^ENDPOINT/$$run/" <(grep '^ENDPOINT' $(REL13)/scripts/endpoints_$${run}_$${mode}_$$corner.log); \
	        done; \
	    done; \
	done > $(REL13)/scripts/endpoints.tsv; \
	cat $(REL13)/scripts/endpoints.tsv; exit $$status

# The flag probe must report the flag unknown after reset on a copy of the RTL whose flag has no reset, and on a
# copy of the synthesized netlist whose flag register has its reset tied off. The sources, netlists and names are
# release 1.3's unless release 1.4's scripts give their own.
FLAG_PROBE_SOURCES ?= $(REL13_SRC)
FLAG_PROBE_DESIGN ?= $(REL13)/design.json
FLAG_PROBE_RTL ?= $(REL13_FLAG_RTL)
FLAG_PROBE_LANE_SYNTH ?= $(GRADE_LANE)/1_synth.v
FLAG_PROBE_TOP_SYNTH ?= $(REL13)/1_synth.v
FLAG_PROBE_SYNTH ?= $(REL13_FLAG_SYNTH)
FLAG_PROBE_FOLDER ?= $(REL13)/sim-checks
FLAG_PROBE_BAD_RTL = $(FLAG_PROBE_FOLDER)/flag-probe-bad-input
FLAG_PROBE_BAD_SYNTH = $(FLAG_PROBE_FOLDER)/flag-probe-bad-synth
.PHONY: flag-probe-bad-input flag-probe-bad-synth
flag-probe-bad-input: $(FLAG_PROBE_DESIGN) tests/cases/flag_fault_no_reset.patch tests/reset/flag_probe.sv \
    tests/reset/lewes_ra_reset_x_tb.sv
	rm -rf $(FLAG_PROBE_BAD_RTL)
	mkdir -p $(FLAG_PROBE_BAD_RTL)
	cp -r $(FLAG_PROBE_SOURCES)/rtl $(FLAG_PROBE_BAD_RTL)/
	patch -s -p1 -d $(FLAG_PROBE_BAD_RTL) < tests/cases/flag_fault_no_reset.patch
	! $(call simulation_command,lewes_ra_reset_x_tb flag_probe,$(addprefix $(FLAG_PROBE_BAD_RTL)/,$(RTL)) \
	    tests/reset/lewes_ra_reset_x_tb.sv tests/reset/flag_probe.sv '+define+FLAG_STATE=$(FLAG_PROBE_RTL)', \
	    +period_ns=$(GRADE_PERIOD),$(FLAG_PROBE_BAD_RTL)/reset.log)
	grep '^xcheck: memory test flag = ' $(FLAG_PROBE_BAD_RTL)/reset.log
	grep '^XCHECK FAIL' $(FLAG_PROBE_BAD_RTL)/reset.log

flag-probe-bad-synth: $(FLAG_PROBE_LANE_SYNTH) $(FLAG_PROBE_TOP_SYNTH) tests/cases/flag_unreset_netlist.py \
    tests/reset/flag_probe.sv tests/reset/lewes_ra_reset_x_tb.sv
	rm -rf $(FLAG_PROBE_BAD_SYNTH)
	mkdir -p $(FLAG_PROBE_BAD_SYNTH)
	python3 tests/cases/flag_unreset_netlist.py $(FLAG_PROBE_TOP_SYNTH) \
	    '$(patsubst lewes_ra_reset_x_tb.dut.%,%,$(FLAG_PROBE_SYNTH))' $(FLAG_PROBE_BAD_SYNTH)/lewes_ra.v
	! $(call simulation_command,lewes_ra_reset_x_tb flag_probe,$(FLAG_PROBE_LANE_SYNTH) \
	    $(FLAG_PROBE_BAD_SYNTH)/lewes_ra.v tests/reset/lewes_ra_reset_x_tb.sv tests/reset/flag_probe.sv \
	    '+define+FLAG_STATE=$(FLAG_PROBE_SYNTH)',+period_ns=$(GRADE_PERIOD),$(FLAG_PROBE_BAD_SYNTH)/reset.log)
	grep '^xcheck: memory test flag = ' $(FLAG_PROBE_BAD_SYNTH)/reset.log
	grep '^XCHECK FAIL' $(FLAG_PROBE_BAD_SYNTH)/reset.log

# The layers whose shapes differ from release 1.2's GDS, which are the masks that release 1.3 needs: Metal1 to
# Metal4 and the vias between them may differ, and any other layer fails. A bad input, a box on Activ added to a
# copy, must fail.
REL13_MASK_LAYERS := 8/0 19/0 10/0 29/0 30/0 49/0 50/0
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
REL13_MASKS := $(REL13)/scripts/masks
.PHONY: rel13-masks rel13-masks-bad-input
rel13-masks: $(GRADE_TOP)/final.gds $(REL13)/final.gds scripts/gds_layer_diff.py
	mkdir -p $(REL13_MASKS)
	$(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --before $(GRADE_TOP)/final.gds --after $(REL13)/final.gds \
	    --top lewes_ra --map $(STREAM_MAP) --threads $(THREADS) --allowed $(REL13_MASK_LAYERS) \
	    > $(REL13_MASKS)/layers.txt || { cat $(REL13_MASKS)/layers.txt; exit 1; }
	grep 'differs\|^INFO\|^PASS' $(REL13_MASKS)/layers.txt

rel13-masks-bad-input: $(REL13)/final.gds scripts/gds_layer_diff.py
	mkdir -p $(REL13_MASKS)
	$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.cell("lewes_ra").shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[2])' \
	    $(REL13)/final.gds $(REL13_MASKS)/activ_box.gds
	! $(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --before $(REL13)/final.gds --after $(REL13_MASKS)/activ_box.gds \
	    --top lewes_ra --threads $(THREADS) --allowed $(REL13_MASK_LAYERS) --only 1/0 10/0 > $(REL13_MASKS)/bad-input.txt
	grep '^FAIL gds layers: 1/0' $(REL13_MASKS)/bad-input.txt
