# simulation
SIMULATION_TOOL := poppy

# The kit's models of cells and macros. Netlists run from X with zero delay, so the specify blocks are off and
# the macro takes its functional model.
SIMULATION_MODELS := +define+FUNCTIONAL \
    -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
    -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call simulation_command,TOPS,FILES,PLUSARGS,LOG) is one command line, in four states
simulation_command = $(SIMULATION_TOOL) sim $(SIMULATION_MODELS) $(2) $(foreach top,$(1),--top $(top)) \
    --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) $(3) > $(4) 2>&1

# $(call simulation_library,NAME) puts the files that follow it in FILES into library NAME
simulation_library = -work $(1)

# $(call simulate,TOPS,FILES,PLUSARGS,LOG)
define simulate
	@mkdir -p $(dir $(4))
	$(call simulation_command,$(1),$(2),$(3),$(4)) || { tail -20 $(4); exit 1; }
endef

# $(call layout_script,SCRIPT,LOG): a project script that reads the flow's databases or times the flat hierarchy,
# run in the layout tool with its messages in LOG
layout_script = $(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1
