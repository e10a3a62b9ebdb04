SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# synthesis
# Scan flops come from the scan swap after the floorplan, latches and three-state cells are not wanted, and
# sg13g2_slgcp_1 is the only clock gate, since it has a test enable.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* \
    sg13g2_dfrbp_2
SYNTH_CLOCK_GATE := sg13g2_slgcp_1
ra_lane_SYNTH_CLEAR_INPUTS := rst_n clk test_mode clk
ra_lane_SYNTH_BLACKBOXES :=
lewes_ra_SYNTH_CLEAR_INPUTS := rst_n clk host_rst_n host_clk trst_n tck test_mode clk
lewes_ra_SYNTH_BLACKBOXES := ra_lane

# $(call synthesize,BLOCK,SOURCES,SDC,LIBRARIES,LEFS[,FOLDER]) with the results in FOLDER/synth, by default the
# block's build folder
synthesis_folder = $(or $(6),$(BUILD)/$(1))/synth
define synthesize
	@mkdir -p $(synthesis_folder)
	SYNTH_TOP=$(1) SYNTH_RESULTS=$(synthesis_folder) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(4)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(5)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_BLACKBOXES="$($(1)_SYNTH_BLACKBOXES)" SYNTH_CLEAR_INPUTS="$($(1)_SYNTH_CLEAR_INPUTS)" \
	SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(synthesis_folder)/synth.log 2>&1 \
	    || { tail -20 $(synthesis_folder)/synth.log; exit 1; }
	grep -h "FLOW-040\|SEQ-011" $(synthesis_folder)/synth.log
	cp $(synthesis_folder)/1_synth.v $@
endef

# layout
# $(call layout,BLOCK,SCRIPT,LOG) with the stage's inputs in FLOW_* variables
define layout
	FLOW_BLOCK=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(THREADS) FLOW_TOOL_OPTIONS=tools/layout.tcl \
	$(LAYOUT_TOOL) -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# equivalence of the lane's placed netlist with its RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below. Clock gates stand for the enables that synthesis turned into them, and the
# scan enable is held low, which leaves the scan flops' data inputs. The control rule is off: a register that
# resets to one is built on a flop with a clear that stores its complement, since the kit has no flop with a
# set pin, and such a register has no partner of its own for that rule.
EQUIVALENCE_BUDGET_S := 3600

# The stitched scan outputs differ from the RTL, which drives them low, so they leave the reference and become
# plain wires in the copy of the netlist.
# $(call prove,BLOCK,SOURCES,NETLIST,LIBRARIES[,FOLDER]) in FOLDER/eqcheck, by default the block's build folder,
# with the hints of FOLDER/synth
prove_folder = $(or $(5),$(BUILD)/$(1))
define prove
	rm -rf $(prove_folder)/eqcheck
	mkdir -p $(prove_folder)/eqcheck/in
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) --threads $(THREADS) --remove-port scan_out \
	    --findings $(prove_folder)/eqcheck/in/findings.txt -o $(prove_folder)/eqcheck/in/ref.v $(2) \
	    > $(prove_folder)/eqcheck/reference.log 2>&1 || { tail -20 $(prove_folder)/eqcheck/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\);/);/; s/\boutput (\[[^\]]*\]) scan_out;/wire $$1 scan_out;/' $(3) \
	    > $(prove_folder)/eqcheck/in/net.v
	cp -r $(prove_folder)/synth/hints $(prove_folder)/eqcheck/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	  echo "report_json: 'result.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(prove_folder)/eqcheck/job.yaml
	cd $(realpath $(prove_folder))/eqcheck && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
	    || { tail -30 run.log; exit 1; }
	tail -5 $(prove_folder)/eqcheck/run.log
endef

comma := ,
space := $(empty) $(empty)

# the ECO's cone mapped onto the spare groups' kinds of cell
# $(call spare_map,CONE,MAPPED,LIBRARY,CELLS) with the log beside MAPPED
define spare_map
	SPARE_LIB=$(3) SPARE_CELLS="$(4)" SPARE_TOP=eco_cone SPARE_SOURCE=$(1) SPARE_RESULT=$(2) \
	$(SYNTHESIS_TOOL) tools/spare_map.tcl > $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }
	grep -h "FLOW-040" $(2:.v=.log)
endef
