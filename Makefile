SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

BUILD := build
THREADS := 4
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM16 := RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM16_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM16).lef

include tools/flow.mk
include tools/checks.mk

RTL := rtl/ra_pkg.sv $(filter-out rtl/ra_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# release 1.1's sources: a copy of rtl/, tb/ and tests/ with the patches of eco/ applied (eco.mk)
ECO := $(BUILD)/lewes_ra_eco
ECO_SRC := $(ECO)/src
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

# release 1.4's sources: a copy of release 1.3's patched sources with the patches of release 1.4 applied (rel14.mk)
REL14 := $(BUILD)/lewes_ra_150b
REL14_SRC := $(REL14)/src
REL14_RTL := $(addprefix $(REL14_SRC)/,$(RTL))

# release 1.5's sources: a copy of release 1.4's patched sources with the patches of release 1.5 applied (rel15.mk)
REL15 := $(BUILD)/lewes_ra_150b2
REL15_SRC := $(REL15)/src
REL15_RTL := $(addprefix $(REL15_SRC)/,$(RTL))

# release 1.7's sources: a copy of release 1.5's patched sources with the patches of release 1.7 applied, which add
# the lane's wrapper of the 16-bit macro (rel17.mk)
REL17 := $(BUILD)/lewes_ra_150r2
REL17_SRC := $(REL17)/src
REL17_RTL := $(addprefix $(REL17_SRC)/,$(RTL) rtl/ra_sram_2p_16.sv)

# The 150 MHz grade (release 1.2) builds both levels afresh from release 1.1's sources, in folders, flow settings
# and constraints of their own: make GRADE=150 runs the targets of this file on it (grade.mk). Its rev B
# (release 1.4) does the same from release 1.4's sources with GRADE=150b (rel14.mk), and its settings and
# constraints take those of the grade that it revises. Its second database (release 1.5) runs with GRADE=150b2
# from release 1.5's sources (rel15.mk), and takes the settings of both. Derivative Q (release 1.6) lays out
# release 1.5's top netlist afresh in another outline with GRADE=150q (rel16.mk): its lane is release 1.5's, whose
# stages it leaves alone, and its constraints are release 1.5's. Derivative R2 (release 1.7) builds both levels
# afresh from release 1.7's sources with GRADE=150r2, on the settings of release 1.5 and those before it, and its
# lanes hold the kit's 16-bit macro beside the 32-bit ones.
GRADE ?=
GRADE_SOURCES_150 := $(ECO_RTL)
GRADE_SOURCES_150b := $(REL14_RTL)
GRADE_SOURCES_150b2 := $(REL15_RTL)
GRADE_SOURCES_150q := $(REL15_RTL)
GRADE_SOURCES_150r2 := $(REL17_RTL)
GRADE_BASE := $(if $(filter 150b,$(GRADE)),150,$(if $(filter 150b2,$(GRADE)),150 150b,$(if $(filter 150q 150r2,$(GRADE)),150 150b 150b2)))
TWO_RECORDS := $(filter 150r2,$(GRADE))
GRADE_SRAM_LEFS := $(if $(TWO_RECORDS),$(SRAM16_LEF))
GRADE_SRAM_SLOW_LIBS := $(if $(TWO_RECORDS),$(KIT)/sg13g2_sram/lib/$(SRAM16)_slow_1p08V_125C.lib)
GRADE_SRAM_GDS := $(if $(TWO_RECORDS),$(KIT)/sg13g2_sram/gds/$(SRAM16).gds)
DERIVATIVE := $(filter 150q,$(GRADE))
LANE_NAME := $(if $(DERIVATIVE),ra_lane_150b2,ra_lane$(if $(GRADE),_$(GRADE)))
TOP_NAME := lewes_ra$(if $(GRADE),_$(GRADE))
LANE_SOURCES ?= $(if $(GRADE),$(GRADE_SOURCES_$(GRADE)),$(RTL))
TOP_SOURCES ?= $(if $(GRADE),$(GRADE_SOURCES_$(GRADE)),$(RTL))
LANE_SDC ?= constraints/$(LANE_NAME)/func.sdc
TOP_SDC ?= constraints/$(if $(DERIVATIVE),lewes_ra_150b2,$(TOP_NAME))/func.sdc
LANE_CONSTRAINTS := $(wildcard constraints/$(LANE_NAME)/*.sdc) \
    $(foreach base,$(GRADE_BASE),$(wildcard constraints/ra_lane_$(base)/*.sdc)) \
    $(if $(GRADE),$(wildcard constraints/ra_lane/*.sdc))
TOP_CONSTRAINTS := $(wildcard constraints/$(TOP_NAME)/*.sdc) \
    $(foreach base,$(GRADE_BASE),$(wildcard constraints/lewes_ra_$(base)/*.sdc)) \
    $(if $(GRADE),$(wildcard constraints/lewes_ra/*.sdc))
LANE := $(BUILD)/$(LANE_NAME)
TOP := $(BUILD)/$(TOP_NAME)
FLOW_LIB := flow/lib/flow.tcl tools/layout.tcl $(if $(GRADE),$(sort $(wildcard flow/lib/grade.tcl flow/lib/spares.tcl \
    $(if $(filter 150b2 150q 150r2,$(GRADE)),flow/lib/via_resistance.tcl) \
    flow/ra_lane/*.tcl flow/lewes_ra/*.tcl \
    $(foreach base,$(GRADE_BASE),flow/ra_lane_$(base)/*.tcl flow/lewes_ra_$(base)/*.tcl))))

.PHONY: all lane-synth lane-floorplan lane-scan lane-pdn lane-global-place lane-place lane-clock \
    lane-global-route lane-route lane-final lane-gds lane-abstract top-synth top-floorplan top-scan top-pdn \
    top-global-place top-place top-clock top-global-route top-route top-final top-gds ci-flow lane-equivalence \
    clean-lane clean-top FORCE
FORCE:

all: lane-gds lane-abstract top-gds

# A stage's digest covers its inputs and settings; it is rewritten only when that content changes, so make
# reruns the stage only then.
# The new digest is written under a name of its own process, so that makes running side by side can take the same
# digest at once.
define digest
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# $(call stage_script,BLOCK,STAGE) is the block's own copy of a stage's script where it has one
stage_script = $(or $(wildcard flow/$(1)/$(2).tcl),flow/lib/$(2).tcl)

# $(call stages,BLOCK,RESULTS,CONSTRAINTS,VIEWS,SETTINGS,PICTURE RESOLUTION,BLOCK LEFS,BLOCK GDS[,DESIGN]), where
# DESIGN, the top cell, is BLOCK unless given
define stages
$(2)/2_floorplan.sha256: $(2)/1_synth.v $(3) $(FLOW_LIB) flow/lib/floorplan.tcl flow/$(1)/setup.tcl \
    flow/$(1)/floorplan.tcl $(4) FORCE
	$$(call digest,$(5))
$(2)/2_floorplan.odb: $(2)/2_floorplan.sha256
	$$(call layout,$(1),flow/lib/floorplan.tcl,$(2)/2_floorplan.log)

$(2)/3_scan.sha256: $(2)/2_floorplan.odb $(3) $(FLOW_LIB) flow/lib/scan.tcl flow/$(1)/setup.tcl $(4) FORCE
	$$(call digest,$(5))
$(2)/3_scan.odb: $(2)/3_scan.sha256
	$$(call layout,$(1),flow/lib/scan.tcl,$(2)/3_scan.log)

$(2)/4_pdn.sha256: $(2)/3_scan.odb $(3) $(FLOW_LIB) flow/lib/pdn.tcl flow/$(1)/setup.tcl flow/$(1)/pdn.tcl \
    $(4) FORCE
	$$(call digest,$(5))
$(2)/4_pdn.odb: $(2)/4_pdn.sha256
	$$(call layout,$(1),flow/lib/pdn.tcl,$(2)/4_pdn.log)

$(2)/5_global_place.sha256: $(2)/4_pdn.odb $(3) $(FLOW_LIB) flow/lib/global_place.tcl flow/lib/stitch.tcl \
    flow/$(1)/setup.tcl flow/$(1)/place.tcl $(4) FORCE
	$$(call digest,$(5))
$(2)/5_global_place.odb: $(2)/5_global_place.sha256
	$$(call layout,$(1),flow/lib/global_place.tcl,$(2)/5_global_place.log)

$(2)/6_detail_place.sha256: $(2)/5_global_place.odb $(3) $(FLOW_LIB) flow/lib/detail_place.tcl \
    flow/$(1)/setup.tcl $(4) FORCE
	$$(call digest,$(5))
$(2)/6_detail_place.odb: $(2)/6_detail_place.sha256
	$$(call layout,$(1),flow/lib/detail_place.tcl,$(2)/6_detail_place.log)

$(2)/7_clock.sha256: $(2)/6_detail_place.odb $(3) $(FLOW_LIB) flow/lib/clock.tcl flow/$(1)/setup.tcl \
    flow/$(1)/clock.tcl $(4) FORCE
	$$(call digest,$(5))
$(2)/7_clock.odb: $(2)/7_clock.sha256
	$$(call layout,$(1),flow/lib/clock.tcl,$(2)/7_clock.log)

$(2)/8_global_route.sha256: $(2)/7_clock.odb $(3) $(FLOW_LIB) $(call stage_script,$(1),global_route) \
    flow/$(1)/setup.tcl flow/$(1)/route.tcl $(4) FORCE
	$$(call digest,$(5))
$(2)/8_global_route.odb: $(2)/8_global_route.sha256
	$$(call layout,$(1),$(call stage_script,$(1),global_route),$(2)/8_global_route.log)

$(2)/9_detail_route.sha256: $(2)/8_global_route.odb $(3) $(FLOW_LIB) flow/lib/detail_route.tcl \
    flow/$(1)/setup.tcl $(4) FORCE
	$$(call digest,$(5))
$(2)/9_detail_route.odb: $(2)/9_detail_route.sha256
	$$(call layout,$(1),flow/lib/detail_route.tcl,$(2)/9_detail_route.log)

# Changes to the routed layout are made here as an ECO script on the routed database.
$(2)/10_final.sha256: $(2)/9_detail_route.odb $(3) $(FLOW_LIB) flow/lib/final.tcl flow/$(1)/setup.tcl \
    flow/$(1)/eco.tcl $(4) FORCE
	$$(call digest,$(5))
$(2)/10_final.odb: $(2)/10_final.sha256
	$$(call layout,$(1),flow/lib/final.tcl,$(2)/10_final.log)
$(2)/final.def $(2)/final.v: $(2)/10_final.odb
$(2)/6_detail_place.def: $(2)/6_detail_place.odb

# GDS streamed from the DEF, with the cells', macros' and hardened blocks' own GDS merged in
$(2)/final.gds: $(2)/final.def $(2)/10_final.odb flow/lib/stream.py $(8)
	klayout -b -r flow/lib/stream.py -rd design=$(or $(9),$(1)) -rd def_file=$(2)/final.def -rd output=$$@ \
	    -rd lefs="$(STREAM_LEFS) $(7)" -rd gds="$(STREAM_GDS) $(8)" -rd layer_map=$(STREAM_MAP) \
	    > $(2)/stream.log 2>&1 || { tail -20 $(2)/stream.log; exit 1; }
	tail -3 $(2)/stream.log

$(2)/6_detail_place.png: $(2)/6_detail_place.odb
$(2)/final.png: $(2)/10_final.odb
$(2)/6_detail_place.png $(2)/final.png: $(2)/%.png: $(2)/%.def flow/lib/picture.tcl flow/lib/picture_layout.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_RESOLUTION=$(6) \
	PICTURE_LEFS="$(7)" openroad -exit -no_init -threads $(THREADS) flow/lib/picture.tcl > $(2)/picture.log 2>&1 \
	    || { tail -20 $(2)/picture.log; exit 1; }

# congestion map of the global route over the placed cells, in the area that $(1)_CONGESTION_AREA names
$(2)/8_global_route.def $(2)/8_global_route.congestion.txt: $(2)/8_global_route.odb
$(2)/8_global_route.png: $(2)/8_global_route.def $(2)/8_global_route.congestion.txt flow/lib/congestion_picture.tcl \
    flow/lib/picture_layout.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_MAP=$(2)/8_global_route.congestion.txt PICTURE_FILE=$$@ \
	PICTURE_RESOLUTION=$(6) PICTURE_AREA="$$($(1)_CONGESTION_AREA)" \
	PICTURE_DIRECTION=All PICTURE_LEFS="$(7)" openroad -exit -no_init -threads $(THREADS) \
	    flow/lib/congestion_picture.tcl > $(2)/congestion_picture.log 2>&1 || { tail -20 $(2)/congestion_picture.log; exit 1; }
	test -s $$@
endef

# streaming
STREAM_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
STREAM_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
STREAM_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# analysis lane
LANE_SETTINGS := FLOW_NETLIST=$(LANE)/1_synth.v FLOW_SDC=$(LANE_SDC)
export FLOW_NETLIST FLOW_SDC FLOW_LANE_LEF FLOW_LANE_LIB FLOW_LANE_CHAINS

# The derivative takes release 1.5's lane as it stands, so its make defines no rule for the lane's files.
ifeq ($(DERIVATIVE),)
$(LANE)/1_synth.sha256: $(LANE_SOURCES) $(LANE_CONSTRAINTS) tools/synth.tcl FORCE
	$(call digest,$(SYNTH_DONT_USE) $(ra_lane_SYNTH_CLEAR_INPUTS))
$(LANE)/1_synth.v: $(LANE)/1_synth.sha256
	$(call synthesize,ra_lane,$(LANE_SOURCES),$(LANE_SDC),$(SLOW_LIBS) $(GRADE_SRAM_SLOW_LIBS),$(CELL_LEF) \
	    $(SRAM_LEF) $(GRADE_SRAM_LEFS),$(LANE))

# the congestion picture shows where the upper macro channel opens into the east column
ra_lane_CONGESTION_AREA := 400 480 822.24 720

$(LANE)/%: FLOW_NETLIST = $(LANE)/1_synth.v
$(LANE)/%: FLOW_SDC = $(LANE_SDC)
$(eval $(call stages,$(LANE_NAME),$(LANE),$(LANE_CONSTRAINTS),,$(LANE_SETTINGS),0.5,$(GRADE_SRAM_LEFS),$(GRADE_SRAM_GDS),ra_lane))

# The lane's abstract for the top level: its outline, pins and blockages from the routed database, and one
# timing view for each corner, each written in a session of its own so that no view takes another's delays.
$(LANE)/abstract.sha256: $(LANE)/10_final.odb $(LANE)/handoff/ra_lane_nom.spef $(LANE_CONSTRAINTS) \
    $(FLOW_LIB) flow/lib/abstract.tcl flow/lib/abstract_lef.tcl flow/$(LANE_NAME)/setup.tcl FORCE
	$(call digest)
$(LANE)/ra_lane.lef: $(LANE)/abstract.sha256
	FLOW_CORNER=slow $(call layout,$(LANE_NAME),flow/lib/abstract.tcl,$(LANE)/abstract_slow.log)
	FLOW_CORNER=typ $(call layout,$(LANE_NAME),flow/lib/abstract.tcl,$(LANE)/abstract_typ.log)
	FLOW_CORNER=fast $(call layout,$(LANE_NAME),flow/lib/abstract.tcl,$(LANE)/abstract_fast.log)
$(LANE)/ra_lane_slow.lib $(LANE)/ra_lane_typ.lib $(LANE)/ra_lane_fast.lib: $(LANE)/ra_lane.lef
$(LANE)/scan_chains.txt: $(LANE)/5_global_place.odb
$(LANE)/final.clock.rpt: $(LANE)/10_final.odb

endif

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-scan: $(LANE)/3_scan.odb
lane-pdn: $(LANE)/4_pdn.odb
lane-global-place: $(LANE)/5_global_place.odb
lane-place: $(LANE)/6_detail_place.odb $(LANE)/6_detail_place.png
lane-clock: $(LANE)/7_clock.odb
lane-global-route: $(LANE)/8_global_route.odb $(LANE)/8_global_route.png
lane-route: $(LANE)/9_detail_route.odb
lane-final: $(LANE)/10_final.odb $(LANE)/final.png
lane-gds: $(LANE)/final.gds
lane-abstract: $(LANE)/ra_lane.lef

# top level
TOP_LANE_VIEWS := $(LANE)/ra_lane.lef $(LANE)/ra_lane_slow.lib $(LANE)/ra_lane_fast.lib $(LANE)/scan_chains.txt \
    $(LANE)/final.clock.rpt
TOP_SETTINGS := FLOW_NETLIST=$(TOP)/1_synth.v FLOW_SDC=$(TOP_SDC)

# The stream's DEF reader counts a LEF's relative path from the DEF's folder, so it finds no lane LEF there and
# places a lane of no size, which turns an MX lane about its origin, 812.70 um south of its place; an R0 lane
# comes out right. The derivative, whose south lanes are turned, gives the lane's LEF by its full path. The
# earlier releases' lanes are all R0, and their stream stays as released. Derivative R2 takes the full path too.
TOP_STREAM_LANE_LEF := $(if $(DERIVATIVE)$(TWO_RECORDS),$(abspath $(LANE)/ra_lane.lef),$(LANE)/ra_lane.lef)

# The derivative's top netlist is release 1.5's, from the same synthesis.
ifeq ($(DERIVATIVE),)
$(TOP)/1_synth.sha256: $(TOP_SOURCES) $(TOP_CONSTRAINTS) tools/synth.tcl \
    $(LANE)/ra_lane_slow.lib FORCE
	$(call digest,$(SYNTH_DONT_USE) $(lewes_ra_SYNTH_CLEAR_INPUTS))
$(TOP)/1_synth.v: $(TOP)/1_synth.sha256
	$(call synthesize,lewes_ra,$(TOP_SOURCES),$(TOP_SDC),$(SLOW_LIBS) $(GRADE_SRAM_SLOW_LIBS) \
	    $(LANE)/ra_lane_slow.lib,$(CELL_LEF) $(SRAM_LEF) $(GRADE_SRAM_LEFS) $(LANE)/ra_lane.lef,$(TOP))
else
$(TOP)/1_synth.v: $(REL15)/1_synth.v
	mkdir -p $(@D)
	cp $< $@
endif

$(TOP)/%: FLOW_NETLIST = $(TOP)/1_synth.v
$(TOP)/%: FLOW_SDC = $(TOP_SDC)
$(TOP)/%: FLOW_LANE_LEF = $(LANE)/ra_lane.lef
$(TOP)/%: FLOW_LANE_LIB = $(LANE)/ra_lane_slow.lib
$(TOP)/%: FLOW_LANE_CHAINS = $(LANE)/scan_chains.txt
$(eval $(call stages,$(TOP_NAME),$(TOP),$(TOP_CONSTRAINTS),$(TOP_LANE_VIEWS),$(TOP_SETTINGS),1.0,$(TOP_STREAM_LANE_LEF),$(LANE)/final.gds,lewes_ra))

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-pdn: $(TOP)/4_pdn.odb
top-global-place: $(TOP)/5_global_place.odb
top-place: $(TOP)/6_detail_place.odb $(TOP)/6_detail_place.png
top-clock: $(TOP)/7_clock.odb
top-global-route: $(TOP)/8_global_route.odb $(TOP)/8_global_route.png
top-route: $(TOP)/9_detail_route.odb
top-final: $(TOP)/10_final.odb $(TOP)/final.png
top-gds: $(TOP)/final.gds

ifeq ($(DERIVATIVE),)
# continuous integration: the lane through global placement, held to its constraints, macros and supplies
$(LANE)/ci.sha256: $(LANE)/5_global_place.odb $(LANE_CONSTRAINTS) $(FLOW_LIB) flow/lib/check.tcl \
    flow/$(LANE_NAME)/setup.tcl FORCE
	$(call digest)
$(LANE)/ci.pass: $(LANE)/ci.sha256
	$(call layout,$(LANE_NAME),flow/lib/check.tcl,$(LANE)/ci.log)
	tail -4 $(LANE)/ci.log
	touch $@

ci-flow: $(LANE)/ci.pass

# equivalence of the last netlist of the integration flow with the RTL
lane-equivalence: $(LANE)/5_global_place.odb
	$(call prove,ra_lane,$(LANE_SOURCES),$(LANE)/5_global_place.v,$(SLOW_LIBS) $(GRADE_SRAM_SLOW_LIBS),$(LANE))
endif

# The derivative's lane is release 1.5's, which its make never removes.
clean-lane:
	$(if $(DERIVATIVE),$(error the derivative's lane is release 1.5's: clean it with GRADE=150b2))
	rm -rf $(LANE)/*

clean-top:
	rm -rf $(TOP)/*

include eco.mk
include grade.mk
include checks.mk
include spares.mk
include rel13.mk
include flag_faults.mk
include rel14.mk
include rel14_checks.mk
include rel15.mk
include rel16.mk
include rel17.mk

# the layout pictures of the documents, scaled down from the final stages' pictures
.PHONY: pictures
pictures: doc/layout.png doc/ra_lane.png
doc/layout.png: $(TOP)/final.png
	convert $< -resize 892x $@
doc/ra_lane.png: $(LANE)/final.png
	convert $< -resize 450x $@
