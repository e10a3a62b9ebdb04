# own checks: floorplan and scan targets, flat timing, gated flops, IR maps

.PHONY: check-floorplan check-floorplan-fault check-floorplan-fault-top check-flat-timing \
    check-flat-timing-bad-input check-gated-flops check-gated-flops-fault ir-maps

CHECKS := $(BUILD)/scripts
SIGNOFF_OUT := $(BUILD)/signoff
TOP_SYNTH ?= $(TOP)/1_synth.v
LANE_SETUP := FLOW_NETLIST=$(LANE)/1_synth.v FLOW_SDC=$(LANE_SDC)
TOP_SETUP := FLOW_NETLIST=$(TOP_SYNTH) FLOW_SDC=$(TOP_SDC) FLOW_LANE_LEF=$(LANE)/ra_lane.lef \
    FLOW_LANE_LIB=$(LANE)/ra_lane_slow.lib FLOW_LANE_CHAINS=$(LANE)/scan_chains.txt
TOP_PLACED_DEF ?= $(wildcard $(TOP)/6_detail_place.def)
TOP_FAULT_LAYOUT ?= $(TOP)/6_detail_place.odb

# the SRAM masters of the grade's levels, the 16-bit one in derivative R2's lanes, and their Liberty at a corner
SRAMS := $(SRAM) $(if $(TWO_RECORDS),$(SRAM16))
sram_libs = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(1).lib)
# macros of the whole design, lanes and fail buffer
MACRO_COUNT := $(if $(TWO_RECORDS),15,19)

# $(call last_signoff_run,LEVEL) names the last sign-off run of a level in runs/runs.csv
last_signoff_run = run $(lastword $(shell awk -F, '$$2 == "$(1)" && $$3 ~ /sign-off/ {print $$1}' runs/runs.csv))

# the ECO as the release's top: its views and sign-off run, the patched RTL and bench, and result folders of its
# own, so that no variable of the flow changes and the lane and the released top keep their stages
# ECO and ECO_SRC are set further on, in the ECO's own make file, hence the deferred expansion. The power table
# names the ECO's last sign-off run in runs/runs.csv unless ECO_POWER_RUN names another.
ECO_POWER_RUN ?= $(call last_signoff_run,lewes_ra_eco)
ECO_LIMITS = $(shell sed -n 's/^include = "\(.*\)"$$/\1/p' signoff/lewes_ra_eco.toml)
ECO_TOP_CHECKS = TOP_FINAL=$(ECO)/final TOP_SYNTH=$(ECO)/1_synth.v TOP_CHAINS=$(ECO)/scan_chains.txt \
    TOP_PLACED_DEF=$(ECO)/final.def TOP_FAULT_LAYOUT=$(ECO)/final.def TOP_SIGNOFF=$(SIGNOFF_OUT)/lewes_ra_eco \
    SIM_SOURCES=$(ECO_SRC) POWER_RUN="$(ECO_POWER_RUN)" TOP_LIMITS=$(ECO_LIMITS) CHECKS=$(ECO)/scripts \
    SIM_CHECKS=$(ECO)/sim-checks WORST_PATHS=$(ECO)/worst-paths ANTENNA_STRICT=$(ECO)/antenna-strict \
    DESIGN_DESCRIPTION=$(ECO)/design.json

# Functional flops outside the scan chains, as NAME<tab>REASON lines (release 1.3's flag flop), which the scan
# and gated-flop checks name instead of judging them as spares
OUTSIDE_CHAINS ?=
GATED_OPTIONS = $(if $(OUTSIDE_CHAINS),--used-spares $(OUTSIDE_CHAINS))

# $(call floorplan_session,BLOCK,STAGE,LAYOUT,SETUP): one session of the floorplan check, which prints its items
# or the end of its log, and leaves a mark when it fails
define floorplan_session
	$(4) FLOORPLAN_BLOCK=$(1) FLOORPLAN_STAGE=$(2) FLOORPLAN_LAYOUT=$(3) FLOORPLAN_OUTSIDE_CHAINS=$(if $(filter $(TOP_NAME),$(1)),$(OUTSIDE_CHAINS)) \
	    $(call layout_script,scripts/check_floorplan.tcl,$(CHECKS)/floorplan/$(1)_$(2).log) \
	    || $(call floorplan_open,$(1),$(CHECKS)/floorplan/$(1)_$(2).log)
	grep '^PASS\|^FAIL' $(CHECKS)/floorplan/$(1)_$(2).log || tail -5 $(CHECKS)/floorplan/$(1)_$(2).log
endef

# $(call floorplan_open,BLOCK,LOG): a failed session leaves no mark only when it printed failed items and each of
# them stands in signoff/pending as floorplan-BLOCK-ITEM, with dashes for spaces, a miss listed with its figure
floorplan_open = { items=$$(sed -n 's/^FAIL $(1) \([^:]*\):.*/\1/p' $(2) | tr ' ' '-'); \
    test -n "$$items" || touch $(CHECKS)/floorplan/failed; \
    for item in $$items; do \
        if grep -q "^floorplan-$(1)-$$item " signoff/pending; then echo "OPEN $(1) $$item: listed in signoff/pending"; \
        else touch $(CHECKS)/floorplan/failed; fi; \
    done; }

# floorplan and scan targets of the lane after global placement, and of the top once it is placed, with the
# derivatives' spine utilization on their scan-inserted databases
check-floorplan: $(LANE)/5_global_place.odb
	rm -rf $(CHECKS)/floorplan
	mkdir -p $(CHECKS)/floorplan
	$(call floorplan_session,$(LANE_NAME),scan,$(LANE)/3_scan.odb,$(LANE_SETUP))
	$(call floorplan_session,$(LANE_NAME),global,$(LANE)/5_global_place.odb,$(LANE_SETUP))
ifneq ($(DERIVATIVE),)
	$(call floorplan_session,$(TOP_NAME),scan,$(TOP)/3_scan.odb,$(TOP_SETUP))
endif
ifneq ($(TWO_RECORDS),)
ifneq ($(wildcard $(TOP)/3_scan.odb),)
	$(call floorplan_session,$(TOP_NAME),scan,$(TOP)/3_scan.odb,$(TOP_SETUP))
else
	@echo "not run: the top's spine utilization, since the top has no scan-inserted database ($(TOP)/3_scan.odb)"
endif
endif
ifneq ($(TOP_PLACED_DEF),)
	$(call floorplan_session,$(TOP_NAME),legal,$(TOP_PLACED_DEF),$(TOP_SETUP))
else
	@echo "not run: the top's floorplan items, since no placed top DEF is given (TOP_PLACED_DEF)"
endif
	test ! -e $(CHECKS)/floorplan/failed

# $(call floorplan_faults,BLOCK,STAGE,LAYOUT,SETUP,FAULT:ITEM ...): each bad copy of the layout must fail the
# floorplan check at the item that it breaks, with underscores for spaces in the item
# A layout given as DEF is read with these views.
FAULT_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(GRADE_SRAM_LEFS) $(LANE)/ra_lane.lef
define floorplan_faults
	rm -rf $(CHECKS)/floorplan_fault/$(1)_$(2)
	mkdir -p $(CHECKS)/floorplan_fault/$(1)_$(2)
	for case in $(5); do \
	    fault=$${case%%:*}; item=$${case#*:}; item=$${item//_/ }; copy=$(CHECKS)/floorplan_fault/$(1)_$(2)/$$fault; \
	    FAULT_KIND=$$fault FAULT_LAYOUT=$(3) FAULT_OUTPUT=$$copy.def$(if $(filter %.def,$(3)), FAULT_LEFS="$(FAULT_LEFS)") \
	        $(call layout_script,tests/cases/floorplan_fault.tcl,$$copy.write.log) \
	        || { tail -5 $$copy.write.log; exit 1; }; \
	    if $(4) FLOORPLAN_BLOCK=$(1) FLOORPLAN_STAGE=$(2) FLOORPLAN_LAYOUT=$$copy.def \
	        $(call layout_script,scripts/check_floorplan.tcl,$$copy.log); then \
	        echo "the floorplan check passed $$fault"; exit 1; \
	    fi; \
	    grep "^FAIL $(1) $$item:" $$copy.log || { echo "$$fault did not fail the $$item item"; exit 1; }; \
	done
endef

# The lanes sized by the rule at 54% (release 1.5's, which derivative Q takes, and derivative R2's) start within
# 53 to 55%, and a copy with a twentieth of its cells deleted starts inside the 50 to 58% band of the others.
SIZED_LANES := ra_lane_150b2 ra_lane_150r2

check-floorplan-fault: $(LANE)/5_global_place.odb
	$(call floorplan_faults,$(LANE_NAME),global,$<,$(LANE_SETUP),macro_r90:macros pin_north:pins chain_end:chain_ends$(if \
	    $(TWO_RECORDS), narrow_mx:macros))
ifneq ($(filter $(SIZED_LANES),$(LANE_NAME)),)
	$(call floorplan_faults,$(LANE_NAME),scan,$(LANE)/3_scan.odb,$(LANE_SETUP),cells_thinned:utilization)
	grep -h '^FAIL $(LANE_NAME) utilization: 5[0-2]\.[0-9]%' $(CHECKS)/floorplan_fault/$(LANE_NAME)_scan/cells_thinned.log
endif

# bad copies of the derivatives' placed tops, and below them one of each scan-inserted top
# Derivative R2's: a lane turned MY, the east channel past 40 um, a buffer macro out of the spine and the clock
# pin away from the southwest corner, and its lane row moved south.
DERIVATIVE_FAULTS := lane_r0:macros outline_tall:slot lanes_apart:channels strip_shallow:strips \
    buffer_in_front:pin_groups
TWO_RECORDS_FAULTS := lane_my:macros row_apart:macros buffer_north:macros clock_north:pins

check-floorplan-fault-top: $(TOP_FAULT_LAYOUT)
	$(call floorplan_faults,$(TOP_NAME),legal,$<,$(TOP_SETUP),chain_clock:chain_clocks$(if $(DERIVATIVE), \
	    $(DERIVATIVE_FAULTS))$(if $(TWO_RECORDS), $(TWO_RECORDS_FAULTS)))
ifneq ($(DERIVATIVE),)
	$(call floorplan_faults,$(TOP_NAME),scan,$(TOP)/3_scan.odb,$(TOP_SETUP),spine_short:spine_utilization)
endif
ifneq ($(TWO_RECORDS),)
	$(call floorplan_faults,$(TOP_NAME),scan,$(TOP)/3_scan.odb,$(TOP_SETUP),row_south:spine_utilization)
endif

# flat timing of the four lanes and the top at every mode and corner, one corner a session, on the netlists and
# parasitics of the sign-off runs
LANE_SIGNOFF ?= $(SIGNOFF_OUT)/$(LANE_NAME)
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/$(TOP_NAME)
# the folders of each level's constraints by mode
LANE_CONSTRAINT_FOLDER = $(patsubst %/,%,$(dir $(LANE_SDC)))
TOP_CONSTRAINT_FOLDER = $(patsubst %/,%,$(dir $(TOP_SDC)))

# The check holds the specification's limits (slack of 0 ns, skew of 0.7 ns) and, where a release's targets ask for
# more, the release's: flat setup of +0.10 ns in release 1.5 and both derivatives, flat hold of +0.05 ns in both
# derivatives, and skew of 0.60 ns in releases 1.4 and 1.5 and both derivatives.
FLAT_SETUP_LIMIT := $(if $(filter 150b2 150q 150r2,$(GRADE)),0.10)
FLAT_HOLD_LIMIT := $(if $(filter 150q 150r2,$(GRADE)),0.05)
FLAT_SKEW_LIMIT := $(if $(filter 150b 150b2 150q 150r2,$(GRADE)),0.60)
# any of them, which the bad input then judges
FLAT_OWN_LIMITS := $(FLAT_SETUP_LIMIT)$(FLAT_HOLD_LIMIT)$(FLAT_SKEW_LIMIT)
FLAT_SETUP = FLAT_LANE_RUN=$(LANE_SIGNOFF) FLAT_TOP_RUN=$(TOP_SIGNOFF) FLAT_SRAMS="$(SRAMS)" \
    FLAT_SETUP_LIMIT=$(FLAT_SETUP_LIMIT) FLAT_HOLD_LIMIT=$(FLAT_HOLD_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT)

check-flat-timing:
	rm -rf $(CHECKS)/flat_timing
	mkdir -p $(CHECKS)/flat_timing
	for corner in slow typ fast; do \
	    for mode in func shift mbist; do \
	        run=$(CHECKS)/flat_timing/$${mode}_$$corner; \
	        FLAT_CORNER=$$corner FLAT_MODE=$$mode $(FLAT_SETUP) FLAT_CONSTRAINTS=$(TOP_CONSTRAINT_FOLDER) FLAT_REPORT=$$run.rpt \
	        $(call layout_script,scripts/flat_timing.tcl,$$run.log) \
	            || touch $(CHECKS)/flat_timing/failed; \
	        grep '^PASS\|^FAIL\|^INFO' $$run.log || { echo "FAIL flat $$mode $$corner: no item printed"; tail -3 $$run.log; \
	            touch $(CHECKS)/flat_timing/failed; }; \
	        grep -q "^INFO flat $$mode $$corner early_late_spread: [0-9]" $$run.log || { \
	            echo "FAIL flat $$mode $$corner: no early-to-late spread"; touch $(CHECKS)/flat_timing/failed; }; \
	    done; \
	done
	test ! -e $(CHECKS)/flat_timing/failed

# The check must fail each limit that the release tightens, on the func constraints followed by a bad input that
# sets the worst setup slack to +0.05 ns, the worst hold slack to +0.025 ns and the skew to 0.65 ns, with a figure
# that the specification's limit passes: setup and skew at the slow corner, hold at the fast one.
FLAT_FAULT = $(CHECKS)/flat_timing_fault

# $(call flat_fault_item,CORNER,ITEM,CONDITION): the item's FAIL line in the corner's log, with a figure that
# meets the specification's limit, CONDITION in awk on the figure
define flat_fault_item
	figure=$$(sed -n 's/^FAIL flat func $(1) $(2): \(WNS \)\{0,1\}\([-+]\{0,1\}[0-9.]*\) ns.*/\2/p' $(FLAT_FAULT)/func_$(1).log); \
	    test -n "$$figure" || { echo "FAIL flat bad input: no $(2) failure at the $(1) corner"; exit 1; }; \
	    awk -v figure=$$figure 'BEGIN { exit !($(3)) }' \
	    || { echo "FAIL flat bad input: $(2) of $$figure at the $(1) corner, not $(3)"; exit 1; }; \
	    echo "the flat check fails the bad input's $(2) of $$figure at the $(1) corner, where $(3)"
endef

check-flat-timing-bad-input:
	$(if $(FLAT_OWN_LIMITS),,$(error GRADE=$(GRADE) sets no flat limit of its own))
	rm -rf $(FLAT_FAULT)
	mkdir -p $(FLAT_FAULT)/constraints
	printf 'source %s\nsource %s\n' $(TOP_CONSTRAINT_FOLDER)/func.sdc tests/cases/flat_timing_fault.sdc \
	    > $(FLAT_FAULT)/constraints/func.sdc
	for corner in slow fast; do \
	    if FLAT_CORNER=$$corner FLAT_MODE=func $(FLAT_SETUP) FLAT_CONSTRAINTS=$(FLAT_FAULT)/constraints \
	        FLAT_REPORT=$(FLAT_FAULT)/func_$$corner.rpt \
	        $(call layout_script,scripts/flat_timing.tcl,$(FLAT_FAULT)/func_$$corner.log); then \
	        echo "the flat check passed the bad input at the $$corner corner"; exit 1; \
	    fi; \
	    grep '^flat timing fault\|^FAIL' $(FLAT_FAULT)/func_$$corner.log; \
	done
ifneq ($(FLAT_SETUP_LIMIT),)
	$(call flat_fault_item,slow,setup,figure >= 0)
endif
ifneq ($(FLAT_HOLD_LIMIT),)
	$(call flat_fault_item,fast,hold,figure >= 0)
endif
ifneq ($(FLAT_SKEW_LIMIT),)
	$(call flat_fault_item,slow,skew,figure <= 0.7)
endif

# share of flops behind clock gates at each level and flat, on the sign-off runs' netlists
GATED_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_libs,slow_1p08V_125C)

check-gated-flops:
	python3 scripts/gated_flops.py --lane $(LANE_SIGNOFF)/layout/final.v --top $(TOP_SIGNOFF)/layout/final.v \
	    --liberty $(GATED_LIBERTY) $(GATED_OPTIONS)

# the gated-flop check must fail on a lane whose flops all take the clock port past every gate
check-gated-flops-fault:
	mkdir -p $(CHECKS)/gated_fault
	python3 tests/cases/ungated_lane.py $(LANE_SIGNOFF)/layout/final.v $(CHECKS)/gated_fault/ungated_lane.v
	! python3 scripts/gated_flops.py --lane $(CHECKS)/gated_fault/ungated_lane.v \
	    --top $(TOP_SIGNOFF)/layout/final.v --liberty $(GATED_LIBERTY) $(GATED_OPTIONS) > $(CHECKS)/gated_fault/check.log
	grep '^FAIL gated ra_lane:' $(CHECKS)/gated_fault/check.log

# static IR-drop maps of both levels from the sign-off runs, at the typical corner of the power analysis
ir-maps:
	status=0; \
	for run in $(LANE_SIGNOFF):ra_lane $(TOP_SIGNOFF):lewes_ra; do \
	    python3 scripts/ir_maps.py --block $${run#*:} --run $${run%%:*} --out $(BUILD)/ir \
	        --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib || status=1; \
	done; \
	exit $$status

# own simulation checks: scan shift, unknowns after reset, power of the workloads
# The checks take the final views. While a level has none, LEVEL_FINAL can name an earlier stage, whose wires
# LEVEL_PARASITICS=estimated then takes from the placement, and the power report says so.
SIM_CHECKS := $(BUILD)/sim-checks
LANE_FINAL ?= $(LANE)/final
TOP_FINAL ?= $(TOP)/final
LANE_PARASITICS ?= extracted
TOP_PARASITICS ?= extracted
LANE_CHAINS := $(LANE)/scan_chains.txt
TOP_CHAINS ?= $(TOP)/scan_chains.txt
NETLISTS := $(LANE_FINAL).v $(TOP_FINAL).v
SYNTH_NETLISTS := $(LANE)/1_synth.v $(TOP_SYNTH)

# The top's RTL and bench come from the checkout, or from the folder that SIM_SOURCES names, which holds an
# ECO's patched copy of rtl/ and tb/. The lane's own RTL check takes the lane's sources.
SIM_SOURCES ?=
SIM_PREFIX := $(if $(SIM_SOURCES),$(SIM_SOURCES)/)
# Derivative R2's sources add the wrapper of the lane's 16-bit macro.
SIM_RTL_FILES := $(RTL) $(if $(TWO_RECORDS),rtl/ra_sram_2p_16.sv)
SIM_RTL := $(addprefix $(SIM_PREFIX),$(SIM_RTL_FILES))

# The benches run clk at the core period of the design description, the grade's one when GRADE is set, and the
# power check holds the workload runs to the core period of the top's functional constraints.
DESIGN_DESCRIPTION ?= $(if $(GRADE),$(TOP)/design.json,design.json)
CORE_PERIOD_SCRIPT := import json, sys; clock = json.load(open(sys.argv[1]))["clocks"][0]; \
    print(clock["period_ns"] if clock["port"] == "clk" else "")
CORE_PERIOD_NS = $(or $(shell python3 -c '$(CORE_PERIOD_SCRIPT)' $(DESIGN_DESCRIPTION)),$(error \
    $(DESIGN_DESCRIPTION) gives no period for clk as its first clock))
sdc_core_period = $(or $(shell sed -n 's/^set core_period \([0-9][0-9.]*\)$$/\1/p' $(1)),$(error \
    $(1) sets no core_period))
CONSTRAINED_PERIOD_NS = $(call sdc_core_period,$(TOP_SDC))

# the netlists hold no package, and the bench takes a constant of the design's
TOP_BENCH := $(addprefix $(SIM_PREFIX)tb/,ra_model_pkg.sv lewes_ra_tb_pkg.sv lewes_ra_tb.sv)
BENCH := $(SIM_PREFIX)rtl/ra_pkg.sv $(TOP_BENCH)
SCAN_CHECK := tests/scan/scan_shift_check.sv
POWER := $(SIM_CHECKS)/power
POWER_WORKLOADS := idle partial workload
POWER_DUMPS := $(foreach workload,$(POWER_WORKLOADS),$(POWER)/$(workload).vcd)

.PHONY: sim-checks scan-shift reset-unknowns power-workloads sim-checks-bad-inputs

sim-checks: scan-shift reset-unknowns power-workloads

# scan shift through every chain
# The chains shift at the 40 ns of shift mode, which no grade changes, so these runs take no core period.
scan-shift: $(SIM_CHECKS)/scan/ra_lane.pass $(SIM_CHECKS)/scan/lewes_ra.pass

$(SIM_CHECKS)/scan/ra_lane.pass: $(LANE_FINAL).v $(LANE_CHAINS) $(SCAN_CHECK) tests/scan/ra_lane_scan_tb.sv
	$(call simulate,ra_lane_scan_tb,$(LANE_FINAL).v $(SCAN_CHECK) tests/scan/ra_lane_scan_tb.sv,+chain_file=$(LANE_CHAINS),$(@:.pass=.log))
	grep "^scan: clk\|^scan: chain [0-9]* [pF]\|^SCAN" $(@:.pass=.log)
	grep -q "^SCAN PASS" $(@:.pass=.log)
	touch $@

$(SIM_CHECKS)/scan/lewes_ra.pass: $(NETLISTS) $(TOP_CHAINS) $(SCAN_CHECK) tests/scan/lewes_ra_scan_tb.sv
	$(call simulate,lewes_ra_scan_tb,$(NETLISTS) $(SCAN_CHECK) tests/scan/lewes_ra_scan_tb.sv,+chain_file=$(TOP_CHAINS),$(@:.pass=.log))
	grep "^scan: clk\|^scan: chain [0-9]* [pF]\|^SCAN" $(@:.pass=.log)
	grep -q "^SCAN PASS" $(@:.pass=.log)
	touch $@

# no control output unknown after the resets, on the RTL and the netlists
# Where FLAG_STATE_<VIEW> names the register of release 1.3's memory test flag in a view of the top, the
# flag probe samples it with the outputs, and the run must show that the probe was on.
# $(call reset_run,BLOCK,VIEW,FILES)
flag_probe = $(if $(and $(filter lewes_ra,$(1)),$(FLAG_STATE_$(2))),tests/reset/flag_probe.sv \
    '+define+FLAG_STATE=$(FLAG_STATE_$(2))')
define reset_run
$(SIM_CHECKS)/reset/$(1)_$(2).pass: $(3) tests/reset/$(1)_reset_x_tb.sv $(if $(call flag_probe,$(1),$(2)),tests/reset/flag_probe.sv)
	$$(call simulate,$(1)_reset_x_tb $(if $(call flag_probe,$(1),$(2)),flag_probe),$(3) tests/reset/$(1)_reset_x_tb.sv \
	    $(call flag_probe,$(1),$(2)),+period_ns=$$(CORE_PERIOD_NS),$$(@:.pass=.log))
	grep "^xcheck\|^XCHECK" $$(@:.pass=.log)
	$(if $(call flag_probe,$(1),$(2)),grep -q "^xcheck: flag probe on" $$(@:.pass=.log))
	grep -q "^XCHECK PASS" $$(@:.pass=.log)
	touch $$@
reset-unknowns: $(SIM_CHECKS)/reset/$(1)_$(2).pass
endef
$(eval $(call reset_run,ra_lane,rtl,$(if $(TWO_RECORDS),$(SIM_RTL),$(RTL))))
$(eval $(call reset_run,ra_lane,synth,$(LANE)/1_synth.v))
$(eval $(call reset_run,ra_lane,final,$(LANE_FINAL).v))
$(eval $(call reset_run,lewes_ra,rtl,$(SIM_RTL)))
$(eval $(call reset_run,lewes_ra,synth,$(SYNTH_NETLISTS)))
$(eval $(call reset_run,lewes_ra,final,$(NETLISTS)))

# power of the idle, partial and full-load workloads
# The bench runs once to give its window, and again with the window dumped; it writes no file itself.
power-workloads: $(POWER)/power.pass

$(POWER)/%.window.log: $(NETLISTS) $(BENCH)
	$(call simulate,lewes_ra_tb,$(NETLISTS) $(BENCH),+test=$* +period_ns=$(CORE_PERIOD_NS),$@)

# The power analysis takes a code that starts with '#' for a time, so such codes are renamed in the dump.
$(POWER)/%.vcd: $(POWER)/%.window.log tests/power/power_window.sv scripts/vcd_ids.py
	$(call simulate,lewes_ra_tb power_window,$(NETLISTS) $(BENCH) tests/power/power_window.sv,+test=$* +period_ns=$(CORE_PERIOD_NS) +window_log=$< +power_vcd=$@.raw,$(POWER)/$*.sim.log)
	python3 scripts/vcd_ids.py $@.raw $@
	rm $@.raw

# $(call power_report,BLOCK,VIEWS,PARASITICS,SDC,LEFS,LIBRARIES,RUNS)
define power_report
	POWER_PARASITICS=$(3) POWER_DEF=$(2).def POWER_SPEF=$(2).spef POWER_SDC=$(4) POWER_BLOCK_LEFS="$(5)" \
	POWER_BLOCK_LIBS="$(6)" POWER_RUNS="$(7)" POWER_OUT=$(POWER)/reports POWER_THREADS=$(THREADS) POWER_SRAMS="$(SRAMS)" \
	openroad -exit -no_init -threads $(THREADS) scripts/power.tcl > $(POWER)/$(1).log 2>&1 \
	    || { tail -20 $(POWER)/$(1).log; exit 1; }
endef

$(POWER)/lewes_ra.done: $(POWER_DUMPS) $(TOP_FINAL).def $(if $(filter extracted,$(TOP_PARASITICS)),$(TOP_FINAL).spef) $(TOP_SDC) $(LANE)/ra_lane.lef $(LANE)/ra_lane_typ.lib scripts/power.tcl
	$(call power_report,lewes_ra,$(TOP_FINAL),$(TOP_PARASITICS),$(TOP_SDC),$(LANE)/ra_lane.lef,$(LANE)/ra_lane_typ.lib,$(foreach workload,$(POWER_WORKLOADS),top_$(workload) lewes_ra_tb/dut $(POWER)/$(workload).vcd))
	touch $@

$(POWER)/ra_lane.done: $(POWER_DUMPS) $(LANE_FINAL).def $(if $(filter extracted,$(LANE_PARASITICS)),$(LANE_FINAL).spef) $(LANE_SDC) scripts/power.tcl
	$(call power_report,ra_lane,$(LANE_FINAL),$(LANE_PARASITICS),$(LANE_SDC),,,$(foreach workload,$(POWER_WORKLOADS),$(foreach lane,0 1 2 3,lane$(lane)_$(workload) lewes_ra_tb/dut/u_lane$(lane) $(POWER)/$(workload).vcd)))
	touch $@

$(POWER)/power.pass: $(POWER)/lewes_ra.done $(POWER)/ra_lane.done $(TOP_SDC) scripts/power_check.py
	python3 scripts/power_check.py --runs $(POWER) --reports $(POWER)/reports --idle-vcd $(POWER)/idle.vcd \
	    --partial-vcd $(POWER)/partial.vcd --macros $(MACRO_COUNT) --period-ns $(CONSTRAINED_PERIOD_NS) \
	    --result $(POWER)/power.rpt > /dev/null \
	    || { grep -v "^idle: lewes\|^partial: lewes" $(POWER)/power.rpt | tail -25; exit 1; }
	tail -8 $(POWER)/power.rpt
	touch $@

# Each check is seen to fail on its bad input: scan chains left unstitched, a control register without its
# reset, the full-load reports given as the idle ones, and runs at a core period that the constraints do not give.
BAD := $(SIM_CHECKS)/bad-inputs

sim-checks-bad-inputs: $(BAD)/scan.failed $(BAD)/reset.failed $(BAD)/power.failed power-period-bad-input

$(BAD)/scan.failed: $(NETLISTS) $(LANE_CHAINS) $(TOP_CHAINS) tests/cases/scan_unstitch.py $(SCAN_CHECK) tests/scan/ra_lane_scan_tb.sv tests/scan/lewes_ra_scan_tb.sv
	@mkdir -p $(BAD)
	python3 tests/cases/scan_unstitch.py $(LANE_FINAL).v $(BAD)/ra_lane_unstitched.v
	python3 tests/cases/scan_unstitch.py $(TOP_FINAL).v $(BAD)/lewes_ra_unstitched.v
	! $(call simulation_command,ra_lane_scan_tb,$(BAD)/ra_lane_unstitched.v $(SCAN_CHECK) tests/scan/ra_lane_scan_tb.sv,+chain_file=$(LANE_CHAINS),$(BAD)/scan_ra_lane.log)
	! $(call simulation_command,lewes_ra_scan_tb,$(BAD)/ra_lane_unstitched.v $(BAD)/lewes_ra_unstitched.v $(SCAN_CHECK) tests/scan/lewes_ra_scan_tb.sv,+chain_file=$(TOP_CHAINS),$(BAD)/scan_lewes_ra.log)
	grep "^SCAN FAIL" $(BAD)/scan_ra_lane.log
	grep "^SCAN FAIL" $(BAD)/scan_lewes_ra.log
	touch $@

$(BAD)/reset.failed: $(SIM_RTL) tests/cases/reset_kill_count.patch tests/reset/lewes_ra_reset_x_tb.sv tests/reset/ra_lane_reset_x_tb.sv
	rm -rf $(BAD)/rtl
	mkdir -p $(BAD)
	cp -r $(SIM_PREFIX)rtl $(BAD)/rtl
	patch -s -p1 -d $(BAD) < tests/cases/reset_kill_count.patch
	! $(call simulation_command,ra_lane_reset_x_tb,$(addprefix $(BAD)/,$(SIM_RTL_FILES)) tests/reset/ra_lane_reset_x_tb.sv,+period_ns=$(CORE_PERIOD_NS),$(BAD)/reset_ra_lane.log)
	! $(call simulation_command,lewes_ra_reset_x_tb,$(addprefix $(BAD)/,$(SIM_RTL_FILES)) tests/reset/lewes_ra_reset_x_tb.sv,+period_ns=$(CORE_PERIOD_NS),$(BAD)/reset_lewes_ra.log)
	grep "^XCHECK FAIL" $(BAD)/reset_ra_lane.log
	grep "^XCHECK FAIL" $(BAD)/reset_lewes_ra.log
	touch $@

$(BAD)/power.failed: $(POWER)/lewes_ra.done $(POWER)/ra_lane.done scripts/power_check.py
	rm -rf $(BAD)/reports
	mkdir -p $(BAD)
	cp -r $(POWER)/reports $(BAD)/reports
	for name in top lane0 lane1 lane2 lane3; do \
	    for kind in power.json annotation.txt source.txt; do \
	        cp $(POWER)/reports/$${name}_workload.$$kind $(BAD)/reports/$${name}_idle.$$kind; \
	    done; \
	done
	! python3 scripts/power_check.py --runs $(POWER) --reports $(BAD)/reports --idle-vcd $(POWER)/workload.vcd \
	    --partial-vcd $(POWER)/partial.vcd --macros $(MACRO_COUNT) --period-ns $(CONSTRAINED_PERIOD_NS) --result $(BAD)/power.rpt \
	    > /dev/null
	grep "^idle .*FAIL" $(BAD)/power.rpt
	touch $@

# The period check must fail on the window and dump runs when it is given the core period of another grade's
# constraints (release 1.2's for the releases, release 1.1's for the grade), and on a copy of the runs whose idle
# dump log has lost the bench's clock line.
POWER_PERIOD_BAD := $(BAD)/power-period
POWER_PERIOD_BAD_SDC ?= constraints/$(if $(GRADE),lewes_ra,lewes_ra_150)/func.sdc
POWER_LOGS := $(foreach workload,$(POWER_WORKLOADS),$(POWER)/$(workload).window.log $(POWER)/$(workload).sim.log)

.PHONY: power-period-bad-input

power-period-bad-input: $(BAD)/power-period.failed

$(BAD)/power-period.failed: $(POWER_DUMPS) $(TOP_SDC) $(POWER_PERIOD_BAD_SDC) scripts/power_check.py
	rm -rf $(POWER_PERIOD_BAD)
	mkdir -p $(POWER_PERIOD_BAD)
	! python3 scripts/power_check.py --runs $(POWER) --reports $(POWER)/reports --idle-vcd $(POWER)/idle.vcd \
	    --partial-vcd $(POWER)/partial.vcd --macros $(MACRO_COUNT) --period-ns $(call sdc_core_period,$(POWER_PERIOD_BAD_SDC)) \
	    --result $(POWER_PERIOD_BAD)/other_grade.rpt > /dev/null
	grep "^FAIL period idle.window.log: the bench ran clk at [0-9.]* ns, the constraints give" \
	    $(POWER_PERIOD_BAD)/other_grade.rpt
	cp $(POWER_LOGS) $(POWER_PERIOD_BAD)/
	sed -i '/^run /d' $(POWER_PERIOD_BAD)/idle.sim.log
	! python3 scripts/power_check.py --runs $(POWER_PERIOD_BAD) --reports $(POWER)/reports --idle-vcd $(POWER)/idle.vcd \
	    --partial-vcd $(POWER)/partial.vcd --macros $(MACRO_COUNT) --period-ns $(CONSTRAINED_PERIOD_NS) \
	    --result $(POWER_PERIOD_BAD)/no_period.rpt > /dev/null
	grep "^FAIL period idle.sim.log: the bench gives its clock 0 times" $(POWER_PERIOD_BAD)/no_period.rpt
	touch $@

# power and IR report on the sign-off runs' layouts and typical-corner parasitics, with the workloads' dumps:
# power by group, level and workload, the ratios and gated flops, the static drop of both levels scaled to
# 1.25 times full load, and the IR maps under doc/
# The run that the table names is the last sign-off run in runs/runs.csv unless POWER_RUN names another.
POWER_REPORT := $(POWER)/signoff
POWER_REPORT_BAD := $(POWER_REPORT)/bad-input
POWER_RUN ?= run $(lastword $(shell awk -F, '$$3 ~ /^sign-off/ {print $$1}' runs/runs.csv))
# the IR maps under doc/, named by level and rail
IR_PICTURE ?= ir_{block}_{rail}.png
TOP_LIMITS ?= signoff/lewes_ra.limits.toml
LANE_LIMITS ?= signoff/$(LANE_NAME).limits.toml
SIGNOFF_PARASITICS := parasitics/typ_1p20V_25C.spef
TYPICAL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TABLE = python3 scripts/power_table.py --run "$(POWER_RUN)" --reports $(POWER_REPORT)/reports \
    --period-ns $(CONSTRAINED_PERIOD_NS) \
    --gated $(POWER_REPORT)/gated_flops.txt --sram-liberty $(foreach sram,$(SRAMS),$(wildcard $(KIT)/sg13g2_sram/lib/$(sram)_*.lib)) \
    --top-signoff $(TOP_SIGNOFF) --lane-limits $(LANE_LIMITS) --top-limits $(TOP_LIMITS)

.PHONY: power-report power-report-bad-input

# $(call signoff_power,BLOCK,SIGNOFF RUN,SDC,LEFS,LIBRARIES,RUNS)
define signoff_power
	mkdir -p $(POWER_REPORT)/reports
	POWER_PARASITICS=extracted POWER_DEF=$(2)/layout/final.def POWER_SPEF=$(2)/$(SIGNOFF_PARASITICS) POWER_SDC=$(3) \
	POWER_BLOCK_LEFS="$(4)" POWER_BLOCK_LIBS="$(5)" POWER_RUNS="$(6)" POWER_OUT=$(POWER_REPORT)/reports \
	POWER_THREADS=$(THREADS) POWER_SRAMS="$(SRAMS)" POWER_MACRO_TABLE=$(if $(TWO_RECORDS),1,0) \
	openroad -exit -no_init -threads $(THREADS) scripts/power.tcl \
	    > $(POWER_REPORT)/$(1).log 2>&1 || { tail -20 $(POWER_REPORT)/$(1).log; exit 1; }
	touch $@
endef

$(POWER_REPORT)/lewes_ra.done: $(POWER_DUMPS) $(TOP_SIGNOFF)/layout/final.def $(TOP_SIGNOFF)/$(SIGNOFF_PARASITICS) \
    $(TOP_SDC) $(LANE)/ra_lane.lef $(LANE)/ra_lane_typ.lib scripts/power.tcl
	$(call signoff_power,lewes_ra,$(TOP_SIGNOFF),$(TOP_SDC),$(LANE)/ra_lane.lef,$(LANE)/ra_lane_typ.lib,$(foreach workload,$(POWER_WORKLOADS),top_$(workload) lewes_ra_tb/dut $(POWER)/$(workload).vcd))

$(POWER_REPORT)/ra_lane.done: $(POWER_DUMPS) $(LANE_SIGNOFF)/layout/final.def $(LANE_SIGNOFF)/$(SIGNOFF_PARASITICS) \
    $(LANE_SDC) scripts/power.tcl
	$(call signoff_power,ra_lane,$(LANE_SIGNOFF),$(LANE_SDC),,,$(foreach workload,$(POWER_WORKLOADS),$(foreach lane,0 1 2 3,lane$(lane)_$(workload) lewes_ra_tb/dut/u_lane$(lane) $(POWER)/$(workload).vcd)))

# Every step runs, and the target fails if any did.
power-report: $(POWER_REPORT)/lewes_ra.done $(POWER_REPORT)/ra_lane.done
	status=0; \
	[[ "$(POWER_RUN)" =~ [0-9] ]] || { echo "FAIL power table: POWER_RUN ($(POWER_RUN)) names no run"; status=1; }; \
	python3 scripts/power_check.py --runs $(POWER) --reports $(POWER_REPORT)/reports --idle-vcd $(POWER)/idle.vcd \
	    --partial-vcd $(POWER)/partial.vcd --macros $(MACRO_COUNT) --period-ns $(CONSTRAINED_PERIOD_NS) \
	    --result $(POWER_REPORT)/power.rpt > /dev/null \
	    || { tail -8 $(POWER_REPORT)/power.rpt; status=1; }; \
	python3 scripts/gated_flops.py --lane $(LANE_SIGNOFF)/layout/final.v --top $(TOP_SIGNOFF)/layout/final.v \
	    --liberty $(GATED_LIBERTY) $(GATED_OPTIONS) > $(POWER_REPORT)/gated_flops.txt || status=1; \
	$(POWER_TABLE) --lane-signoff $(LANE_SIGNOFF) --out $(POWER_REPORT)/table.rst || status=1; \
	for run in $(LANE_SIGNOFF):ra_lane $(TOP_SIGNOFF):lewes_ra; do \
	    python3 scripts/ir_maps.py --block $${run#*:} --run $${run%%:*} --liberty $(TYPICAL_LIBERTY) --out doc \
	        --picture '$(IR_PICTURE)' --scale worst || status=1; \
	done; \
	$(if $(TWO_RECORDS),$(MACRO_ACCESSES) --reports $(POWER_REPORT)/reports --out $(POWER_REPORT)/macro_accesses.rst \
	    || status=1;) \
	exit $$status

# Derivative R2's lanes hold macros of two widths: the reads and writes of each lane macro in the workload dumps,
# with each master's own access energies from its typical Liberty, beside the analysis's figure.
MACRO_ACCESSES = python3 scripts/macro_accesses.py --dumps $(POWER) --liberty $(call sram_libs,typ_1p20V_25C)

# The table must fail on a lane whose grid drops forty times as much as in its sign-off run, and derivative R2's
# macro accesses on the 32-bit macro's Liberty alone.
power-report-bad-input: power-report
	rm -rf $(POWER_REPORT_BAD)
	mkdir -p $(POWER_REPORT_BAD)/ra_lane/ir
	cp $(LANE_SIGNOFF)/report.json $(POWER_REPORT_BAD)/ra_lane/
	for rail in VDD VSS; do \
	    awk -F, -v OFS=, 'NR > 1 { $$6 = sprintf("%.6f", $$6 < 0.6 ? 40 * $$6 : 1.2 - 40 * (1.2 - $$6)) } 1' \
	        $(LANE_SIGNOFF)/ir/$$rail.voltage.csv > $(POWER_REPORT_BAD)/ra_lane/ir/$$rail.voltage.csv; \
	    awk '/^Worstcase IR drop/ { $$(NF - 1) = sprintf("%.2e", 40 * $$(NF - 1)) } 1' \
	        $(LANE_SIGNOFF)/ir/$$rail.log > $(POWER_REPORT_BAD)/ra_lane/ir/$$rail.log; \
	done
	! $(POWER_TABLE) --lane-signoff $(POWER_REPORT_BAD)/ra_lane --out $(POWER_REPORT_BAD)/table.rst \
	    > $(POWER_REPORT_BAD)/table.log
	grep '^FAIL ir ra_lane VDD:' $(POWER_REPORT_BAD)/table.log
	grep '^FAIL ir VDD:' $(POWER_REPORT_BAD)/table.log
ifneq ($(TWO_RECORDS),)
	! python3 scripts/macro_accesses.py --dumps $(POWER) --reports $(POWER_REPORT)/reports \
	    --liberty $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib --out $(POWER_REPORT_BAD)/macro_accesses.rst \
	    > $(POWER_REPORT_BAD)/macro_accesses.log
	grep '^FAIL macro accesses: cannot run: no Liberty given for $(SRAM16)' $(POWER_REPORT_BAD)/macro_accesses.log
endif

signoff-scripts: power-report power-report-bad-input

# landing checks, about 20 minutes
# The bench, the design descriptions, the lock and the mutants at both levels and on the ECO's patched sources,
# the lane's flow through global placement with its equivalence and floorplan checks, and the constraints of each
# level before routing; then the 150 MHz grade's design descriptions and bench at its period, and its lane's flow,
# equivalence, floorplan checks and constraints in the same way; then release 1.3's design description and its
# patched bench; then release 1.4's design descriptions and bench, and its lane's flow, equivalence, floorplan
# checks and constraints as the grade's; then the same for release 1.5; then the design description, bench and
# constraints of derivative Q, on release 1.5's top netlist; last the same as release 1.5's for derivative R2.
SIGNOFF_CORES := 8
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-levels ci-rel17-function signoff signoff-levels signoff-scripts signoff-scripts-eco

# Derivative R2's coverage and mutants at both levels take about 14 minutes on their own, so they run beside the
# rest, on six cores of their own.
CI_SIDE_CORES := 6

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	$(MAKE) rel17-designs
	$(MAKE) ci-rel17-function > $(CI_OUT)/ci-rel17-function.log 2>&1 & side=$$!; \
	status=0; $(MAKE) ci-levels || status=1; \
	wait $$side || { tail -20 $(CI_OUT)/ci-rel17-function.log; status=1; }; \
	grep -h '^SIGNOFF' $(CI_OUT)/ci-rel17-function.log; exit $$status

ci-rel17-function:
	signoff run signoff/ra_lane_150r2.toml -j $(CI_SIDE_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/ra_lane_150r2 > $(CI_OUT)/ra_lane_150r2.log 2>&1 || { tail -20 $(CI_OUT)/ra_lane_150r2.log; exit 1; }
	grep -h '^SIGNOFF' $(CI_OUT)/ra_lane_150r2.log
	signoff run signoff/lewes_ra_150r2.toml -j $(CI_SIDE_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/lewes_ra_150r2 > $(CI_OUT)/lewes_ra_150r2.log 2>&1 || { tail -20 $(CI_OUT)/lewes_ra_150r2.log; exit 1; }
	grep -h '^SIGNOFF' $(CI_OUT)/lewes_ra_150r2.log

ci-levels:
	signoff run signoff/ra_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/ra_lane
	signoff run signoff/lewes_ra.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/lewes_ra
	$(MAKE) eco-sources
	signoff run signoff/lewes_ra_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/lewes_ra_eco
	$(MAKE) ci-flow lane-equivalence check-floorplan check-floorplan-fault top-synth
	signoff run signoff/ra_lane.toml -j $(SIGNOFF_CORES) --early $(LANE)/5_global_place.def \
	    --out $(CI_OUT)/ra_lane.early
	signoff run signoff/lewes_ra.toml -j $(SIGNOFF_CORES) --early $(TOP)/1_synth.v --out $(CI_OUT)/lewes_ra.early
	$(MAKE) grade-designs
	signoff run signoff/ra_lane_150.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/ra_lane_150
	signoff run signoff/lewes_ra_150.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/lewes_ra_150
	$(MAKE) GRADE=150 CHECKS=$(BUILD)/lewes_ra_150/scripts ci-flow lane-equivalence check-floorplan \
	    check-floorplan-fault top-synth
	signoff run signoff/ra_lane_150.toml -j $(SIGNOFF_CORES) --early $(BUILD)/ra_lane_150/5_global_place.def \
	    --out $(CI_OUT)/ra_lane_150.early
	signoff run signoff/lewes_ra_150.toml -j $(SIGNOFF_CORES) --early $(BUILD)/lewes_ra_150/1_synth.v \
	    --out $(CI_OUT)/lewes_ra_150.early
	$(MAKE) rel13-sources
	signoff run signoff/lewes_ra_150_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    --out $(CI_OUT)/lewes_ra_150_eco
	$(MAKE) rel14-designs
	signoff run signoff/ra_lane_150b.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/ra_lane_150b
	signoff run signoff/lewes_ra_150b.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/lewes_ra_150b
	$(MAKE) GRADE=150b CHECKS=$(REL14)/scripts ci-flow lane-equivalence check-floorplan check-floorplan-fault top-synth
	signoff run signoff/ra_lane_150b.toml -j $(SIGNOFF_CORES) --early $(REL14_LANE)/5_global_place.def \
	    --out $(CI_OUT)/ra_lane_150b.early
	signoff run signoff/lewes_ra_150b.toml -j $(SIGNOFF_CORES) --early $(REL14)/1_synth.v \
	    --out $(CI_OUT)/lewes_ra_150b.early
	$(MAKE) rel15-designs
	signoff run signoff/ra_lane_150b2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/ra_lane_150b2
	signoff run signoff/lewes_ra_150b2.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/lewes_ra_150b2
	$(MAKE) GRADE=150b2 CHECKS=$(REL15)/scripts ci-flow lane-equivalence check-floorplan check-floorplan-fault top-synth
	signoff run signoff/ra_lane_150b2.toml -j $(SIGNOFF_CORES) --early $(REL15_LANE)/5_global_place.def \
	    --out $(CI_OUT)/ra_lane_150b2.early
	signoff run signoff/lewes_ra_150b2.toml -j $(SIGNOFF_CORES) --early $(REL15)/1_synth.v \
	    --out $(CI_OUT)/lewes_ra_150b2.early
	$(MAKE) rel16-designs
	$(MAKE) GRADE=150q top-synth
	signoff run signoff/lewes_ra_150q.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_OUT)/lewes_ra_150q
	signoff run signoff/lewes_ra_150q.toml -j $(SIGNOFF_CORES) --early $(REL16)/1_synth.v \
	    --out $(CI_OUT)/lewes_ra_150q.early
	$(MAKE) GRADE=150r2 CHECKS=$(REL17)/scripts ci-flow lane-equivalence check-floorplan check-floorplan-fault top-synth
	signoff run signoff/ra_lane_150r2.toml -j $(SIGNOFF_CORES) --early $(REL17_LANE)/5_global_place.def \
	    --out $(CI_OUT)/ra_lane_150r2.early
	signoff run signoff/lewes_ra_150r2.toml -j $(SIGNOFF_CORES) --early $(REL17)/1_synth.v \
	    --out $(CI_OUT)/lewes_ra_150r2.early

# full sign-off from a clean checkout: release 1.0 of both levels to GDS, the ECO of release 1.1 on its top, both
# levels of the 150 MHz grade (release 1.2), release 1.3's metal-only ECO of the grade's top, both levels of
# releases 1.4 and 1.5, the top of derivative Q (release 1.6) and both levels of derivative R2 (release 1.7), then
# the command on the thirteen configurations, the five lanes side by side and then the eight tops, and the
# project's own scripts on release 1.1's top, on the grade, on release 1.3's top, on releases 1.4 and 1.5 and on
# both derivatives, also side by side, once the sources that they share are written.
# Every step runs even when an earlier one fails, and the target fails if any did. At most four tops run at once,
# as in run 014, since each top's DRC and LVS take several GB and a fifth beside them risks the machine's memory.
SIGNOFF_LANES := ra_lane ra_lane_150 ra_lane_150b ra_lane_150b2 ra_lane_150r2
SIGNOFF_TOPS := lewes_ra lewes_ra_eco lewes_ra_150 lewes_ra_150_eco lewes_ra_150b lewes_ra_150b2 lewes_ra_150q \
    lewes_ra_150r2
SIGNOFF_SCRIPT_SETS := signoff-scripts-eco signoff-scripts-grade signoff-scripts-rel13 signoff-scripts-rel14 \
    signoff-scripts-rel15 signoff-scripts-rel16 signoff-scripts-rel17
SIGNOFF_SIDE_CORES := 4
SIGNOFF_TOP_JOBS := 4
# the five lanes side by side on the machine's 15 cores
SIGNOFF_LANE_CORES := 3

signoff:
	$(MAKE) all
	$(MAKE) eco
	$(MAKE) grade
	$(MAKE) rel13
	$(MAKE) rel14
	$(MAKE) rel15
	$(MAKE) rel16
	$(MAKE) rel17
	status=0; \
	$(MAKE) -k -j $(words $(SIGNOFF_LANES)) $(addprefix signoff-config-,$(SIGNOFF_LANES)) \
	    SIGNOFF_CORES=$(SIGNOFF_LANE_CORES) || status=1; \
	$(MAKE) -k -j $(SIGNOFF_TOP_JOBS) $(addprefix signoff-config-,$(SIGNOFF_TOPS)) \
	    SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) || status=1; \
	$(MAKE) eco-sources grade-designs rel13-sources rel14-designs rel15-designs rel16-designs rel17-designs || status=1; \
	$(MAKE) -k -j $(words $(SIGNOFF_SCRIPT_SETS)) $(addprefix signoff-set-,$(SIGNOFF_SCRIPT_SETS)) || status=1; \
	exit $$status

# one configuration's run, with its log in the output folder's parent and its verdict printed
.PHONY: $(addprefix signoff-config-,$(SIGNOFF_LANES) $(SIGNOFF_TOPS)) $(addprefix signoff-set-,$(SIGNOFF_SCRIPT_SETS))
$(addprefix signoff-config-,$(SIGNOFF_LANES) $(SIGNOFF_TOPS)): signoff-config-%:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/$* \
	    > $(SIGNOFF_OUT)/$*.log 2>&1; status=$$?; grep -h '^SIGNOFF' $(SIGNOFF_OUT)/$*.log || tail -5 $(SIGNOFF_OUT)/$*.log; \
	    exit $$status

# one set of the project's scripts, with its log beside the sign-off runs' logs
$(addprefix signoff-set-,$(SIGNOFF_SCRIPT_SETS)): signoff-set-%:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) $* > $(SIGNOFF_OUT)/$*.log 2>&1; status=$$?; \
	    echo "$* $$([ $$status = 0 ] && echo passed || echo failed), log $(SIGNOFF_OUT)/$*.log"; exit $$status

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, and SIGNOFF_RELEASE=--release applies
# the release bars
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=

signoff-levels:
	status=0; \
	signoff run signoff/ra_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/ra_lane || status=1; \
	signoff run signoff/lewes_ra.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT)/lewes_ra \
	    || status=1; \
	signoff run signoff/lewes_ra_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    --out $(SIGNOFF_OUT)/lewes_ra_eco || status=1; \
	exit $$status

signoff-scripts: TOP_PLACED_DEF = $(TOP)/final.def
signoff-scripts: check-floorplan check-floorplan-fault check-floorplan-fault-top check-flat-timing \
    $(if $(FLAT_OWN_LIMITS),check-flat-timing-bad-input) check-gated-flops check-gated-flops-fault ir-maps sim-checks \
    sim-checks-bad-inputs antenna-strict antenna-strict-bad-input worst-paths

# the same scripts with the ECO as the release's top
signoff-scripts-eco: eco-sources
	$(MAKE) -k signoff-scripts $(ECO_TOP_CHECKS)

# hand-off views of both levels, written from each level's final layout: GDS, LEF, Liberty at each corner,
# netlists with and without supply pins, parasitics of the kit's nominal interconnect, and constraints by mode
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist

.PHONY: handoff check-handoff-fault

# $(call handoff_views,DESIGN,RESULTS,BLOCK VIEWS,BLOCK,CONSTRAINTS): the netlists and parasitics in one session,
# then the constraints of each mode in a session of its own; BLOCK names the flow's settings and CONSTRAINTS the
# folder of the level's constraints
define handoff_views
$(2)/handoff/views.sha256: $(2)/final.def $(wildcard constraints/$(5)/*.sdc) $(FLOW_LIB) flow/lib/handoff.tcl \
    flow/lib/handoff_constraints.tcl flow/$(4)/setup.tcl $(3) FORCE
	$$(call digest)
$(2)/handoff/$(1)_nom.spef: $(2)/handoff/views.sha256
	$$(call layout,$(4),flow/lib/handoff.tcl,$(2)/handoff/parasitics.log)
$(2)/handoff/$(1).v $(2)/handoff/$(1).pg.v: $(2)/handoff/$(1)_nom.spef
$(2)/handoff/$(1)_%.sdc: $(2)/handoff/$(1)_nom.spef
	FLOW_SDC=constraints/$(5)/$$*.sdc $$(call layout,$(4),flow/lib/handoff_constraints.tcl,$(2)/handoff/$$*.log)
endef
# A revision's constraints source those of the grade that it revises, which its digests take too.
# The derivative writes no view of its lane, which are release 1.5's, and its constraints are release 1.5's.
ifeq ($(DERIVATIVE),)
$(eval $(call handoff_views,ra_lane,$(LANE),$(if $(GRADE_BASE),$(LANE_CONSTRAINTS)),$(LANE_NAME),$(LANE_NAME)))
endif
$(eval $(call handoff_views,lewes_ra,$(TOP),$(TOP_LANE_VIEWS) $(LANE)/ra_lane_typ.lib \
    $(if $(GRADE_BASE),$(TOP_CONSTRAINTS)),$(TOP_NAME),$(notdir $(TOP_CONSTRAINT_FOLDER))))

# the top's plain abstract and its timing view at each corner, each in a session of its own
$(TOP)/abstract.sha256: $(TOP)/10_final.odb $(TOP)/handoff/lewes_ra_nom.spef $(wildcard constraints/$(TOP_NAME)/*.sdc) \
    $(FLOW_LIB) flow/lib/abstract.tcl flow/$(TOP_NAME)/setup.tcl $(TOP_LANE_VIEWS) $(LANE)/ra_lane_typ.lib \
    $(if $(GRADE_BASE),$(TOP_CONSTRAINTS)) FORCE
	$(call digest)
$(TOP)/lewes_ra.lef: $(TOP)/abstract.sha256
	FLOW_PLAIN_ABSTRACT=1 FLOW_CORNER=slow $(call layout,$(TOP_NAME),flow/lib/abstract.tcl,$(TOP)/abstract_slow.log)
	FLOW_PLAIN_ABSTRACT=1 FLOW_CORNER=typ $(call layout,$(TOP_NAME),flow/lib/abstract.tcl,$(TOP)/abstract_typ.log)
	FLOW_PLAIN_ABSTRACT=1 FLOW_CORNER=fast $(call layout,$(TOP_NAME),flow/lib/abstract.tcl,$(TOP)/abstract_fast.log)
$(TOP)/lewes_ra_slow.lib $(TOP)/lewes_ra_typ.lib $(TOP)/lewes_ra_fast.lib: $(TOP)/lewes_ra.lef

# $(call handoff_files,BLOCK,RESULTS) lists a level's views as the flow leaves them
handoff_files = $(2)/final.gds $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) \
    $(addprefix $(2)/handoff/$(1),.v .pg.v _nom.spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# the kit's Liberty by corner, macros last
HANDOFF_LIBERTY_slow := $(SLOW_LIBS) $(GRADE_SRAM_SLOW_LIBS)
HANDOFF_LIBERTY_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_libs,typ_1p20V_25C)
HANDOFF_LIBERTY_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_libs,fast_1p32V_m55C)

# $(call handoff_load,BLOCK,FOLDER,MODE,CORNER,LIBERTY): one session of the load check of a level's views
handoff_load = HANDOFF_FOLDER=$(2) HANDOFF_BLOCK=$(1) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_LIBERTY="$(5)" \
    sta -no_init -no_splash -exit scripts/check_handoff.tcl

# $(call collect_views,BLOCK,RESULTS,BLOCK LIBERTY): copies a level's views, holds each to be there and not
# empty, and reads the netlist, parasitics and each mode's constraints at each corner in OpenSTA on the views alone
define collect_views
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(filter-out %.gds,$(call handoff_files,$(1),$(2))) $(HANDOFF)/$(1)/
	for view in $(notdir $(filter-out %.gds,$(call handoff_files,$(1),$(2)))) $(1).gds; do \
	    test -s $(HANDOFF)/$(1)/$$view || { echo "hand-off view $(1)/$$view is missing or empty"; exit 1; }; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
	$(call handoff_load,$(1),$(HANDOFF)/$(1),$(mode),$(corner),$(HANDOFF_LIBERTY_$(corner)) $(3:%=%_$(corner).lib))))
endef

# The views of release 1.2 are the grade's (handoff, in grade.mk); handoff-1.1 and handoff-1.0 write those of the
# earlier releases into folders of their own, and handoff-levels those of the two levels that GRADE chooses.
.PHONY: handoff-1.0 handoff-1.1 handoff-levels

# $(call collect_release,TOP RESULTS) collects the lane's views and those of the top in TOP RESULTS
define collect_release
	rm -rf $(HANDOFF)
	$(call collect_views,ra_lane,$(LANE))
	$(call collect_views,lewes_ra,$(1),$(HANDOFF)/ra_lane/ra_lane)
	ls -l $(HANDOFF)/*
endef

handoff-1.1: HANDOFF = $(BUILD)/handoff-1.1
handoff-1.1: $(call handoff_files,ra_lane,$(LANE)) $(call handoff_files,lewes_ra,$(ECO)) scripts/check_handoff.tcl
	$(call collect_release,$(ECO))

handoff-levels: $(call handoff_files,ra_lane,$(LANE)) $(call handoff_files,lewes_ra,$(TOP)) scripts/check_handoff.tcl
	$(call collect_release,$(TOP))

handoff-1.0: HANDOFF = $(BUILD)/handoff-1.0
handoff-1.0: handoff-levels

# The load check must fail on the lane's source constraints, which take the mean clock arrival from a file that
# they source.
HANDOFF_FAULT := $(CHECKS)/handoff_fault

check-handoff-fault: $(LANE)/handoff/ra_lane.v $(LANE)/handoff/ra_lane_nom.spef scripts/check_handoff.tcl
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	cp $(LANE)/handoff/ra_lane.v $(LANE)/handoff/ra_lane_nom.spef $(HANDOFF_FAULT)/
	cp constraints/ra_lane/func.sdc $(HANDOFF_FAULT)/ra_lane_func.sdc
	! $(call handoff_load,ra_lane,$(HANDOFF_FAULT),func,slow,$(HANDOFF_LIBERTY_slow)) > $(HANDOFF_FAULT)/check.log
	grep '^FAIL handoff ra_lane func slow: the constraints source a file' $(HANDOFF_FAULT)/check.log

# The kit's extra DRC rules on a top's final GDS. The top's configurations leave them out, as a release of
# over 10,000 cells does; these targets run the sign-off command's DRC once with them, from a copy of the
# configuration that differs only in that setting. The top of release 1.0 took 2 h 17 min (run 007), that of
# release 1.1 50 minutes on six cores (run 009).
# drc-extra-top judges release 1.0's top, drc-extra-eco release 1.1's, and the targets below the grade's levels
# and release 1.3's top.
DRC_EXTRA := $(BUILD)/drc-extra

.PHONY: drc-extra-top drc-extra-eco antenna-strict antenna-strict-bad-input

# $(call drc_extra,CONFIGURATION NAME,FOLDER,OUTPUT FOLDER). The lane is judged as a black box, clean where its
# own sign-off run beside the output folder passed.
define drc_extra
	rm -rf $(2) $(3) && mkdir -p $(2)
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(1).toml > $(2)/$(1).toml
	grep -q '^\[decks\]' $(2)/$(1).toml || printf '\n[decks]\nextra_rules = true\n' >> $(2)/$(1).toml
	grep -q '^extra_rules = true' $(2)/$(1).toml
	signoff run $(2)/$(1).toml -j $(SIGNOFF_CORES) --only drc --out $(3) \
	    | tee $(2)/summary.txt
	grep -q 'drc.*pass' $(2)/summary.txt
endef

drc-extra-top: $(TOP)/final.gds
	$(call drc_extra,lewes_ra,$(DRC_EXTRA),$(DRC_EXTRA)/lewes_ra)

drc-extra-eco: $(ECO)/final.gds
	$(call drc_extra,lewes_ra_eco,$(ECO)/drc-extra,$(SIGNOFF_OUT)/lewes_ra_eco-drc-extra)

# The kit's density rules, which count the shapes of each layer in windows and hold them to a least and a most
# share; the layouts have no metal fill. The configuration's copy differs only in that setting.
# $(call drc_density,CONFIGURATION NAME,FOLDER,OUTPUT FOLDER)
define drc_density
	rm -rf $(2) $(3) && mkdir -p $(2)
	if grep -q '^\[decks\]' signoff/$(1).toml; then \
	    sed 's/^\[decks\]/[decks]\ndensity = true/' signoff/$(1).toml > $(2)/$(1).toml; \
	else \
	    cp signoff/$(1).toml $(2)/$(1).toml; printf '\n[decks]\ndensity = true\n' >> $(2)/$(1).toml; \
	fi
	grep -q '^density = true' $(2)/$(1).toml
	signoff run $(2)/$(1).toml -j $(SIGNOFF_CORES) --only drc --out $(3) \
	    | tee $(2)/summary.txt
	grep -q 'drc.*pass' $(2)/summary.txt
endef

# the grade's lane and top (release 1.2), and release 1.3's top
.PHONY: drc-extra-grade-lane drc-extra-grade-top drc-extra-rel13 drc-density-grade-lane drc-density-grade-top \
    drc-density-rel13
drc-density-grade-lane: $(BUILD)/ra_lane_150/final.gds
	$(call drc_density,ra_lane_150,$(BUILD)/ra_lane_150/drc-density,$(SIGNOFF_OUT)/ra_lane_150-drc-density)

drc-density-grade-top: $(BUILD)/lewes_ra_150/final.gds
	$(call drc_density,lewes_ra_150,$(BUILD)/lewes_ra_150/drc-density,$(SIGNOFF_OUT)/lewes_ra_150-drc-density)

drc-density-rel13: $(BUILD)/lewes_ra_150_eco/final.gds
	$(call drc_density,lewes_ra_150_eco,$(BUILD)/lewes_ra_150_eco/drc-density,$(SIGNOFF_OUT)/lewes_ra_150_eco-drc-density)

drc-extra-grade-lane: $(BUILD)/ra_lane_150/final.gds
	$(call drc_extra,ra_lane_150,$(BUILD)/ra_lane_150/drc-extra,$(SIGNOFF_OUT)/ra_lane_150-drc-extra)

drc-extra-grade-top: $(BUILD)/lewes_ra_150/final.gds
	$(call drc_extra,lewes_ra_150,$(BUILD)/lewes_ra_150/drc-extra,$(SIGNOFF_OUT)/lewes_ra_150-drc-extra)

drc-extra-rel13: $(BUILD)/lewes_ra_150_eco/final.gds
	$(call drc_extra,lewes_ra_150_eco,$(BUILD)/lewes_ra_150_eco/drc-extra,$(SIGNOFF_OUT)/lewes_ra_150_eco-drc-extra)

# A stricter copy of the kit's antenna deck, generated into the build folder, that does not count a diode
# which only a higher metal joins to the gate. It runs on both final GDS and fails on any marker.
ANTENNA_STRICT := $(BUILD)/antenna-strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

$(ANTENNA_STRICT)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	! cmp -s $< $@

$(ANTENNA_STRICT)/ra_lane.lyrdb: $(LANE)/final.gds
$(ANTENNA_STRICT)/lewes_ra.lyrdb: $(TOP_FINAL).gds
$(ANTENNA_STRICT)/ra_lane.lyrdb $(ANTENNA_STRICT)/lewes_ra.lyrdb: $(ANTENNA_STRICT)/%.lyrdb: $(ANTENNA_STRICT)/strict.drc
	klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(abspath $(filter %.gds,$^)) -rd topcell=$* -rd threads=$(THREADS) \
	    -rd report=$(abspath $@).new > $(ANTENNA_STRICT)/$*.log 2>&1 || { tail -20 $(ANTENNA_STRICT)/$*.log; exit 1; }
	mv $@.new $@

antenna-strict: $(ANTENNA_STRICT)/ra_lane.lyrdb $(ANTENNA_STRICT)/lewes_ra.lyrdb
	python3 scripts/count_markers.py $^

# the strict deck and the count on a bad input: a 400 um Metal2 wire on an inverter's input, with no diode
$(ANTENNA_STRICT)/bad-input.failed: $(ANTENNA_STRICT)/strict.drc tests/cases/antenna_long_wire.py scripts/count_markers.py
	klayout -b -r tests/cases/antenna_long_wire.py -rd cells=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    -rd output=$(ANTENNA_STRICT)/antenna_case.gds
	klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(abspath $(ANTENNA_STRICT))/antenna_case.gds \
	    -rd topcell=antenna_case -rd threads=$(THREADS) -rd report=$(abspath $(ANTENNA_STRICT))/antenna_case.lyrdb \
	    > $(ANTENNA_STRICT)/antenna_case.log 2>&1
	status=0; python3 scripts/count_markers.py $(ANTENNA_STRICT)/antenna_case.lyrdb || status=$$?; test $$status -eq 1
	touch $@

antenna-strict-bad-input: $(ANTENNA_STRICT)/bad-input.failed

# memory BIST at speed on the final netlists, through the TAP
# One run has no fault and each other run one fault from the list, a stuck-at pin fault or, in release 1.5's
# list, a coupling fault. Every macro takes a fault model of its own library around the kit's model, which the
# bench's configuration binds. A run that fails to start, crashes or reads a wrong status still leaves its time
# file, and the summary fails on it.
# MBIST_VIEW=rtl runs the same list on the RTL of the sources in use (SIM_SOURCES) in place of the netlists, for
# faults planted in the RTL.
MBIST := $(SIM_CHECKS)/mbist
MBIST_FAULTS ?= tests/cases/mbist_faults.txt
# Derivative R2's lanes hold the kit's 16-bit macro as well, which takes a fault model of its own width.
MBIST_MODELS := tests/mbist/sram_fault_model.sv $(if $(TWO_RECORDS),tests/mbist/sram16_fault_model.sv)
# the models' shared body, which each includes with its cell name and width
MBIST_INCLUDES := tests/mbist/sram_fault_body.svh
MBIST_CONFIGURATION := $(if $(TWO_RECORDS),lewes_ra_mbist_two_widths_config,lewes_ra_mbist_config)
MBIST_BENCH := $(MBIST_MODELS) tests/mbist/lewes_ra_mbist_tb.sv $(if $(TWO_RECORDS),tests/mbist/lewes_ra_mbist_two_widths.sv)
MBIST_VIEW ?= final
MBIST_DESIGN := $(if $(filter rtl,$(MBIST_VIEW)),$(SIM_RTL),$(NETLISTS))
MBIST_FILES := +incdir+$(dir $(MBIST_INCLUDES)) $(call simulation_library,fault) $(MBIST_MODELS) \
    $(call simulation_library,work) \
    $(MBIST_DESIGN) $(filter-out $(MBIST_MODELS),$(MBIST_BENCH))
MBIST_RUNS := $(shell awk '!/^\#/ && NF { print $$1 }' $(MBIST_FAULTS))
MBIST_SUMMARY := python3 tests/mbist/mbist_summary.py --faults $(MBIST_FAULTS) \
    $(if $(TWO_RECORDS),--macros $(MACRO_COUNT))
# the IDCODE that the release reports, which the bench reads at the start of each run
MBIST_IDCODE ?= 10A01001

.PHONY: mbist-faults mbist-faults-bad-input

signoff-scripts: mbist-faults mbist-faults-bad-input

# $(call mbist_run,NAME,FOLDER,PLUSARGS) leaves the exit code and seconds of one run in FOLDER/NAME.time
define mbist_run
	@mkdir -p $(2)
	@echo "mbist run $(1) $(3)"
	@start=$$(date +%s.%N); status=0; \
	$(call simulation_command,$(MBIST_CONFIGURATION),$(MBIST_FILES),+faults=$(MBIST_FAULTS) +fault=$(1) +period_ns=$(CORE_PERIOD_NS) +idcode=$(MBIST_IDCODE) $(if $(TWO_RECORDS),+macros=$(MACRO_COUNT)) $(3),$(2)/$(1).log) \
	    || status=$$?; \
	echo "$$status $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')" \
	    > $(2)/$(1).time
endef

mbist-faults: $(MBIST)/mbist.pass

$(MBIST)/runs/%.time: $(MBIST_DESIGN) $(MBIST_BENCH) $(MBIST_INCLUDES) $(MBIST_FAULTS)
	$(call mbist_run,$*,$(MBIST)/runs)

$(MBIST)/mbist.pass: $(foreach run,$(MBIST_RUNS),$(MBIST)/runs/$(run).time) tests/mbist/mbist_summary.py
	$(MBIST_SUMMARY) --runs $(MBIST)/runs --summary $(MBIST)/summary.txt > /dev/null || { tail -8 $(MBIST)/summary.txt; exit 1; }
	tail -1 $(MBIST)/summary.txt
	touch $@

# The check must fail on a lane fault whose fail flag is held low at the lane's port, so that the status reads
# no failing group.
MBIST_BAD := $(MBIST)/bad-input
MBIST_BAD_RUN := lane2_macro1_read_data
MBIST_BAD_LANE := 2

mbist-faults-bad-input: $(MBIST_BAD)/cut.failed

$(MBIST_BAD)/cut.failed: $(MBIST_DESIGN) $(MBIST_BENCH) $(MBIST_INCLUDES) $(MBIST_FAULTS) tests/mbist/mbist_summary.py
	rm -rf $(MBIST_BAD)
	$(call mbist_run,$(MBIST_BAD_RUN),$(MBIST_BAD),+cut_lane=$(MBIST_BAD_LANE))
	grep "^mbist: fail flag of lane $(MBIST_BAD_LANE) held low" $(MBIST_BAD)/$(MBIST_BAD_RUN).log
	! $(MBIST_SUMMARY) --runs $(MBIST_BAD) --only $(MBIST_BAD_RUN) --summary $(MBIST_BAD)/summary.txt > /dev/null
	grep "^FAIL $(MBIST_BAD_RUN): expected lane$(MBIST_BAD_LANE), reported none" $(MBIST_BAD)/summary.txt
	touch $@

# the five worst setup and hold paths of the lane, the top and the flat design over every mode and corner, from
# the sign-off runs' databases (netlists for the flat design) and parasitics and the cell library that sign-off
# reads; a level's session runs in OpenROAD, which reads the database, and the flat one in OpenSTA
# Each level's table is held to that level's sign-off figures, and a session that stops fails the target.
WORST_PATHS := $(BUILD)/worst-paths
WORST_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: worst-paths

worst-paths:
	rm -rf $(WORST_PATHS)
	status=0; \
	for level in ra_lane lewes_ra flat; do \
	    mkdir -p $(WORST_PATHS)/$$level; \
	    timer=$$([ $$level = flat ] && echo sta || echo openroad); \
	    for corner in slow typ fast; do \
	        for mode in func shift mbist; do \
	            session=$(WORST_PATHS)/$$level/$${mode}_$$corner; \
	            WORST_LEVEL=$$level WORST_MODE=$$mode WORST_CORNER=$$corner WORST_SESSION=$$session \
	            WORST_LANE_RUN=$(LANE_SIGNOFF) WORST_TOP_RUN=$(TOP_SIGNOFF) WORST_LANE_VIEWS=$(LANE) \
	            WORST_LANE_CONSTRAINTS=$(LANE_CONSTRAINT_FOLDER) \
	            WORST_TOP_CONSTRAINTS=$(TOP_CONSTRAINT_FOLDER) WORST_SRAMS="$(SRAMS)" \
	            WORST_CELL_LIBS=$(WORST_CELL_LIBS) $$timer -no_init -threads $(THREADS) -exit scripts/worst_paths.tcl \
	                > $$session.log 2>&1 || { echo "worst paths: $$level $$mode $$corner stopped"; \
	                grep -m1 '^Error' $$session.log; status=1; }; \
	        done; \
	    done; \
	done; \
	for level in ra_lane:$(LANE_SIGNOFF)/report.json lewes_ra:$(TOP_SIGNOFF)/report.json flat:; do \
	    name=$${level%%:*}; figures=$${level#*:}; \
	    env WORST_TABLE=$(WORST_PATHS)/$$name $${figures:+WORST_SIGNOFF_REPORT=$$figures} tclsh scripts/worst_paths.tcl \
	        > $(WORST_PATHS)/$$name.rpt || status=1; \
	    cat $(WORST_PATHS)/$$name.rpt; \
	done; \
	exit $$status

# The table check must fail when a sessions' worst slack and sign-off's figure differ: a copy of the top's
# sign-off report with its func setup figure at the slow corner 10 ps higher.
WORST_BAD := $(WORST_PATHS)/bad-input

.PHONY: worst-paths-bad-input

worst-paths-bad-input: worst-paths tests/cases/shift_slack_figure.py
	rm -rf $(WORST_BAD) && mkdir -p $(WORST_BAD)
	python3 tests/cases/shift_slack_figure.py $(TOP_SIGNOFF)/report.json $(WORST_BAD)/report.json \
	    setup_slack_func_slow_1p08V_125C_ns 0.01
	! env WORST_TABLE=$(WORST_PATHS)/lewes_ra WORST_SIGNOFF_REPORT=$(WORST_BAD)/report.json \
	    tclsh scripts/worst_paths.tcl > $(WORST_BAD)/lewes_ra.rpt
	grep "^  func, slow: .*, which differs$$" $(WORST_BAD)/lewes_ra.rpt

signoff-scripts: worst-paths-bad-input

# Unit clocks without work: the RTL with the distributor's lane 2 write offer inverted (mutant 18 of the top
# level) and with the memory test clock request held high (mutant 21) must each trip the assertion beside that
# unit's gate in a bench run, which passes on the RTL as written.
UNIT_CLOCKS := $(BAD)/unit-clocks
UNIT_CLOCK_BENCH := $(TOP_BENCH)
UNIT_CLOCK_RUN = +test=rules +period_ns=$(CORE_PERIOD_NS)
mutant_18_ASSERTION := dut.u_distributor.g_lane[2].queue_rests
mutant_21_ASSERTION := dut.mbist_clock_rests

.PHONY: unit-clock-checks

unit-clock-checks: $(BAD)/mutant_18.failed $(BAD)/mutant_21.failed

sim-checks-bad-inputs: unit-clock-checks

$(UNIT_CLOCKS)/rtl.pass: $(SIM_RTL) $(UNIT_CLOCK_BENCH)
	$(call simulate,lewes_ra_tb,$(SIM_RTL) $(UNIT_CLOCK_BENCH),$(UNIT_CLOCK_RUN),$(@:.pass=.log))
	grep -q "^BENCH PASS" $(@:.pass=.log)
	touch $@

$(BAD)/mutant_%.failed: tests/cases/mutant_%.patch $(UNIT_CLOCKS)/rtl.pass
	rm -rf $(UNIT_CLOCKS)/mutant_$*
	mkdir -p $(UNIT_CLOCKS)/mutant_$*
	cp -r $(SIM_PREFIX)rtl $(UNIT_CLOCKS)/mutant_$*/rtl
	patch -s -p1 -d $(UNIT_CLOCKS)/mutant_$* < $<
	! $(call simulation_command,lewes_ra_tb,$(addprefix $(UNIT_CLOCKS)/mutant_$*/,$(SIM_RTL_FILES)) $(UNIT_CLOCK_BENCH),$(UNIT_CLOCK_RUN),$(UNIT_CLOCKS)/mutant_$*.log)
	grep -m 1 -F "$(mutant_$*_ASSERTION)" $(UNIT_CLOCKS)/mutant_$*.log
	touch $@

# the worst read of each SRAM at both levels, in func and mbist at the slow corner, from the sign-off runs'
# netlists and parasitics and the cell library that sign-off reads, with the macro's and the capture register's
# clock arrivals; a read with negative slack or a macro without a timed read fails
SRAM_READS := $(CHECKS)/sram-reads

.PHONY: sram-reads sram-reads-bad-input

# $(call sram_read_session,LEVEL,MODE,RUN,CONSTRAINTS,LOG)
sram_read_session = SRAM_LEVEL=$(1) SRAM_MODE=$(2) SRAM_RUN=$(3) SRAM_CONSTRAINTS=$(4) \
    SRAM_CELL_LIBS=$(WORST_CELL_LIBS) SRAM_LANE_VIEWS=$(LANE) SRAM_LANE_MACROS="$(SRAM_LANE_MACROS)" \
    sta -no_init -exit scripts/sram_reads.tcl > $(5) 2>&1
# the lane's macros of each master, where the lane holds two kinds
SRAM_LANE_MACROS := $(if $(TWO_RECORDS),$(SRAM) 2 $(SRAM16) 1)

sram-reads:
	rm -rf $(SRAM_READS)
	mkdir -p $(SRAM_READS)
	status=0; \
	for mode in func mbist; do \
	    for level in ra_lane:$(LANE_SIGNOFF):$(LANE_CONSTRAINT_FOLDER) \
	        lewes_ra:$(TOP_SIGNOFF):$(TOP_CONSTRAINT_FOLDER); do \
	        IFS=: read name run constraints <<< "$$level"; \
	        $(call sram_read_session,$$name,$$mode,$$run,$$constraints,$(SRAM_READS)/$${name}_$$mode.log) \
	            || status=1; \
	        grep -A4 "^$$name, $$mode" $(SRAM_READS)/$${name}_$$mode.log || tail -3 $(SRAM_READS)/$${name}_$$mode.log; \
	        grep '^FAIL' $(SRAM_READS)/$${name}_$$mode.log || true; \
	    done; \
	done; \
	exit $$status

# The check must fail on the lane's constraints with the core period cut to 5.5 ns, which no read meets.
sram-reads-bad-input:
	rm -rf $(SRAM_READS)/bad-input
	mkdir -p $(SRAM_READS)/bad-input/constraints
	for file in $(dir $(LANE_SDC))*.sdc; do \
	    sed 's/^set core_period .*/set core_period 5.5/' $$file > $(SRAM_READS)/bad-input/constraints/$$(basename $$file); \
	done
	grep -q '^set core_period 5.5$$' $(SRAM_READS)/bad-input/constraints/func.sdc
	! $(call sram_read_session,ra_lane,func,$(LANE_SIGNOFF),$(SRAM_READS)/bad-input/constraints,$(SRAM_READS)/bad-input/ra_lane.log)
	grep -m1 '^ *-[0-9.]* *g_memory' $(SRAM_READS)/bad-input/ra_lane.log

signoff-scripts: sram-reads sram-reads-bad-input
