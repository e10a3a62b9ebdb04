# planted faults in release 1.4's write rule of the lane macros
WRITE_FAULT_SOURCES ?= $(REL14_SRC)
WRITE_FAULT_CASES ?= tests/cases
WRITE_FAULTS ?= $(REL14)/write-faults
WRITE_FAULT_PATCHES = $(sort $(wildcard $(WRITE_FAULT_CASES)/write_fault_*.patch))
WRITE_FAULT_NAMES = $(patsubst $(WRITE_FAULT_CASES)/write_fault_%.patch,%,$(WRITE_FAULT_PATCHES))
WRITE_FAULT_TARGETS = $(addprefix write-fault-,$(WRITE_FAULT_NAMES))
WRITE_FAULT_JOBS := 2

# Both levels' configurations judge each fault, each with the top's bench on the same RTL. The lane's own bench at
# its ports (ra_lane_tb) runs only in the sign-off command's coverage and mutant checks, which these runs leave out.
WRITE_FAULT_LEVELS := top lane
WRITE_FAULT_DESIGN_top ?= $(REL14)/design.json
WRITE_FAULT_DESIGN_lane ?= $(REL14_LANE)/design.json
WRITE_FAULT_CONFIGURATION_top ?= signoff/lewes_ra_150b.toml
WRITE_FAULT_CONFIGURATION_lane ?= signoff/ra_lane_150b.toml
WRITE_FAULT_INPUTS = $(foreach level,$(WRITE_FAULT_LEVELS),$(WRITE_FAULT_DESIGN_$(level)) \
    $(WRITE_FAULT_CONFIGURATION_$(level)))

.PHONY: rel14-write-faults write-fault-unpatched $(WRITE_FAULT_TARGETS)

# $(call write_fault_copy,NAME)
define write_fault_copy
	rm -rf $(WRITE_FAULTS)/$(1)
	mkdir -p $(WRITE_FAULTS)/$(1)
	echo "$(1): error, no sign-off run" > $(WRITE_FAULTS)/$(1)/result
	cp -r $(WRITE_FAULT_SOURCES) $(WRITE_FAULTS)/$(1)/src
endef

# $(call write_fault_run,NAME,LEVEL): the level's design description and sign-off configuration on the copy, with
# every path into the sources moved to the copy, and the run's exit status
define write_fault_run
	sed 's|"$(WRITE_FAULT_SOURCES)/|"$(WRITE_FAULTS)/$(1)/src/|g' $(WRITE_FAULT_DESIGN_$(2)) \
	    > $(WRITE_FAULTS)/$(1)/$(2).json
	sed -e 's|^design = .*|design = "$(WRITE_FAULTS)/$(1)/$(2).json"|' \
	    -e 's|"$(WRITE_FAULT_SOURCES)/|"$(WRITE_FAULTS)/$(1)/src/|g' $(WRITE_FAULT_CONFIGURATION_$(2)) \
	    > $(WRITE_FAULTS)/$(1)/$(2).toml
	! grep -q '"$(WRITE_FAULT_SOURCES)/' $(WRITE_FAULTS)/$(1)/$(2).json $(WRITE_FAULTS)/$(1)/$(2).toml
	grep -q '"$(WRITE_FAULTS)/$(1)/src/rtl/' $(WRITE_FAULTS)/$(1)/$(2).json
	grep -qx 'design = "$(WRITE_FAULTS)/$(1)/$(2).json"' $(WRITE_FAULTS)/$(1)/$(2).toml
	status=0; \
	signoff run $(WRITE_FAULTS)/$(1)/$(2).toml -j 2 --only design,bench --out $(WRITE_FAULTS)/$(1)/$(2) \
	    > $(WRITE_FAULTS)/$(1)/$(2).log 2>&1 || status=$$?; \
	echo $$status > $(WRITE_FAULTS)/$(1)/$(2).status
endef

# Each patch WRITE_FAULT_CASES/write_fault_NAME.patch is applied to its own copy of release 1.4's sources, and a
# bench of either level must fail on that copy in one of its runs while that level's design check passes, so a
# patch that does not apply, build or run counts as no catch. The unpatched copy must pass both levels' benches
# first, through the same steps.
rel14-write-faults: $(WRITE_FAULT_INPUTS) $(WRITE_FAULT_PATCHES)
	test -n "$(WRITE_FAULT_NAMES)"
	rm -rf $(WRITE_FAULTS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) write-fault-unpatched
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(WRITE_FAULT_JOBS) $(WRITE_FAULT_TARGETS) \
	    || status=1; \
	for name in unpatched $(WRITE_FAULT_NAMES); do \
	    cat $(WRITE_FAULTS)/$$name/result; \
	    grep -q "^$$name: \(caught\|bench passes\)" $(WRITE_FAULTS)/$$name/result || status=1; \
	done; \
	caught=$$(grep -l '^[^:]*: caught' $(WRITE_FAULTS)/*/result | wc -l); \
	echo "write faults: $$caught of $(words $(WRITE_FAULT_NAMES)) caught"; \
	exit $$status

# good input: both levels' benches pass on the unpatched copy
write-fault-unpatched: $(WRITE_FAULT_INPUTS)
	$(call write_fault_copy,unpatched)
	$(call write_fault_run,unpatched,top)
	$(call write_fault_run,unpatched,lane)
	failed=""; \
	for level in $(WRITE_FAULT_LEVELS); do \
	    log=$(WRITE_FAULTS)/unpatched/$$level.log; \
	    [ "$$(cat $(WRITE_FAULTS)/unpatched/$$level.status)" = 0 ] && grep -q '^PASS  design' $$log \
	        && grep -q '^PASS  bench' $$log || failed="$$failed $$log"; \
	done; \
	if [ -z "$$failed" ]; then \
	    echo "unpatched: bench passes" > $(WRITE_FAULTS)/unpatched/result; \
	else \
	    echo "unpatched: error, the bench does not pass on the unpatched copy; see$$failed" \
	        > $(WRITE_FAULTS)/unpatched/result; \
	    cat $(WRITE_FAULTS)/unpatched/result; \
	    exit 1; \
	fi

# A level catches a fault when its run ends in FAIL, not ERROR, with the design check passing and at least one
# bench run reporting BENCH FAIL. Failed items of any other kind are listed beside the verdict.
$(WRITE_FAULT_TARGETS): write-fault-%: $(WRITE_FAULT_CASES)/write_fault_%.patch $(WRITE_FAULT_INPUTS)
	$(call write_fault_copy,$*)
	patch -s -p1 -d $(WRITE_FAULTS)/$*/src < $< \
	    || { echo "$*: error, the patch does not apply" > $(WRITE_FAULTS)/$*/result; exit 1; }
	$(call write_fault_run,$*,top)
	$(call write_fault_run,$*,lane)
	caught=""; missed=""; errors=""; other=""; \
	for level in $(WRITE_FAULT_LEVELS); do \
	    log=$(WRITE_FAULTS)/$*/$$level.log; status=$$(cat $(WRITE_FAULTS)/$*/$$level.status); \
	    runs=$$(sed -n 's|^ *fail run/\([^:]*\): BENCH FAIL.*|\1|p' $$log | paste -sd ' '); \
	    other="$$other$$({ grep -E '^ *(fail|error) ' $$log || true; } | { grep -v ': BENCH FAIL' || true; } \
	        | sed -E "s/^ *(fail|error) ([^:]*):.*/ $$level \2/" | paste -sd ' ')"; \
	    if [ "$$status" = 1 ] && grep -q '^PASS  design' $$log && grep -q '^FAIL  bench' $$log && [ -n "$$runs" ]; then \
	        caught="$$caught; $$level by $$runs"; \
	    elif [ "$$status" = 0 ] && grep -q '^PASS  design' $$log && grep -q '^PASS  bench' $$log; then \
	        missed="$$missed $$level"; \
	    else \
	        errors="$$errors $$log"; \
	    fi; \
	done; \
	if [ -n "$$caught" ]; then \
	    verdict="caught, $${caught#; }"; \
	elif [ -z "$$errors" ]; then \
	    verdict="missed by$$missed"; \
	else \
	    verdict="error, no failed bench run; see$$errors"; \
	fi; \
	echo "$*: $$verdict$${other:+ (other failed items:$$other)}" > $(WRITE_FAULTS)/$*/result; \
	[[ $$verdict == caught* ]]
