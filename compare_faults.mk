# planted faults in release 1.5's memory-test compare of the lane
COMPARE_FAULT_SOURCES ?= $(REL15_SRC)
COMPARE_FAULT_CASES ?= tests/cases
COMPARE_FAULTS ?= $(REL15)/compare-faults
COMPARE_FAULT_PATCHES = $(sort $(wildcard $(COMPARE_FAULT_CASES)/compare_fault_*.patch))
COMPARE_FAULT_NAMES = $(patsubst $(COMPARE_FAULT_CASES)/compare_fault_%.patch,%,$(COMPARE_FAULT_PATCHES))
COMPARE_FAULT_TARGETS = $(addprefix compare-fault-,$(COMPARE_FAULT_NAMES))
COMPARE_FAULT_JOBS := 2

# release 1.5's memory-test fault list and IDCODE, which its runs on the final netlists take as well
REL15_MBIST_FAULTS := tests/cases/mbist_faults_rel15.txt
REL15_MBIST_IDCODE := 30A01001

# Two sign-off runs of two jobs each, or a sign-off run beside a memory-test run, fill four cores.
COMPARE_FAULT_THREADS := 2

COMPARE_FAULT_INPUTS = $(REL15)/design.json $(REL15_LANE)/design.json signoff/lewes_ra_150b2.toml \
    signoff/ra_lane_150b2.toml $(REL15_MBIST_FAULTS) $(MBIST_BENCH) tests/mbist/mbist_summary.py

.PHONY: rel15-compare-faults compare-fault-unpatched $(COMPARE_FAULT_TARGETS)

# The copy and sign-off steps of the write faults (write_faults.mk) serve here with release 1.5's sources,
# design descriptions and sign-off configurations.
compare-fault-unpatched $(COMPARE_FAULT_TARGETS): WRITE_FAULT_SOURCES = $(COMPARE_FAULT_SOURCES)
compare-fault-unpatched $(COMPARE_FAULT_TARGETS): WRITE_FAULTS = $(COMPARE_FAULTS)
compare-fault-unpatched $(COMPARE_FAULT_TARGETS): WRITE_FAULT_DESIGN_top = $(REL15)/design.json
compare-fault-unpatched $(COMPARE_FAULT_TARGETS): WRITE_FAULT_DESIGN_lane = $(REL15_LANE)/design.json
compare-fault-unpatched $(COMPARE_FAULT_TARGETS): WRITE_FAULT_CONFIGURATION_top = signoff/lewes_ra_150b2.toml
compare-fault-unpatched $(COMPARE_FAULT_TARGETS): WRITE_FAULT_CONFIGURATION_lane = signoff/ra_lane_150b2.toml

# $(call compare_fault_memory_test,NAME): release 1.5's memory-test fault runs on the RTL of the copy, with their
# runs and summary in the copy's folder, and the exit status
define compare_fault_memory_test
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mbist-faults MBIST_VIEW=rtl \
	    SIM_SOURCES=$(COMPARE_FAULTS)/$(1)/src SIM_CHECKS=$(COMPARE_FAULTS)/$(1)/sim-checks \
	    DESIGN_DESCRIPTION=$(REL15)/design.json MBIST_FAULTS=$(REL15_MBIST_FAULTS) \
	    MBIST_IDCODE=$(REL15_MBIST_IDCODE) THREADS=$(COMPARE_FAULT_THREADS) \
	    > $(COMPARE_FAULTS)/$(1)/mbist.log 2>&1 || status=$$?; \
	echo $$status > $(COMPARE_FAULTS)/$(1)/mbist.status
endef

# Each patch COMPARE_FAULT_CASES/compare_fault_NAME.patch is applied to its own copy of release 1.5's sources. The
# fault is caught when a bench of either level fails on the copy, as for the write faults, or when a memory-test
# run on the copy's RTL reports another group than its row expects, or no done. A patch that does not apply,
# build or run counts as no catch. The unpatched copy must pass both benches and every memory-test run first.
rel15-compare-faults: $(COMPARE_FAULT_INPUTS) $(COMPARE_FAULT_PATCHES)
	test -n "$(COMPARE_FAULT_NAMES)"
	rm -rf $(COMPARE_FAULTS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) compare-fault-unpatched
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(COMPARE_FAULT_JOBS) \
	    $(COMPARE_FAULT_TARGETS) || status=1; \
	for name in unpatched $(COMPARE_FAULT_NAMES); do \
	    cat $(COMPARE_FAULTS)/$$name/result; \
	    grep -q "^$$name: \(caught\|bench and memory-test runs pass\)" $(COMPARE_FAULTS)/$$name/result || status=1; \
	done; \
	caught=$$({ grep -l '^[^:]*: caught' $(COMPARE_FAULTS)/*/result || true; } | wc -l); \
	echo "compare faults: $$caught of $(words $(COMPARE_FAULT_NAMES)) caught"; \
	exit $$status

# good input: both levels' benches and the memory-test runs pass on the unpatched copy
compare-fault-unpatched: $(COMPARE_FAULT_INPUTS)
	$(call write_fault_copy,unpatched)
	$(call write_fault_run,unpatched,top)
	$(call write_fault_run,unpatched,lane)
	$(call compare_fault_memory_test,unpatched)
	failed=""; \
	for level in $(WRITE_FAULT_LEVELS); do \
	    log=$(COMPARE_FAULTS)/unpatched/$$level.log; \
	    [ "$$(cat $(COMPARE_FAULTS)/unpatched/$$level.status)" = 0 ] && grep -q '^PASS  design' $$log \
	        && grep -q '^PASS  bench' $$log || failed="$$failed $$log"; \
	done; \
	summary=$(COMPARE_FAULTS)/unpatched/sim-checks/mbist/summary.txt; \
	[ "$$(cat $(COMPARE_FAULTS)/unpatched/mbist.status)" = 0 ] && grep -q '^MBIST FAULTS PASS' $$summary \
	    || failed="$$failed $(COMPARE_FAULTS)/unpatched/mbist.log"; \
	if [ -z "$$failed" ]; then \
	    echo "unpatched: bench and memory-test runs pass" > $(COMPARE_FAULTS)/unpatched/result; \
	else \
	    echo "unpatched: error, the unpatched copy does not pass; see$$failed" > $(COMPARE_FAULTS)/unpatched/result; \
	    cat $(COMPARE_FAULTS)/unpatched/result; \
	    exit 1; \
	fi

# A level catches a fault as in write_faults.mk. The memory-test runs catch it when their summary fails with at
# least one run that reports a wrong group or no done, and their other failures are listed beside the verdict.
$(COMPARE_FAULT_TARGETS): compare-fault-%: $(COMPARE_FAULT_CASES)/compare_fault_%.patch $(COMPARE_FAULT_INPUTS)
	$(call write_fault_copy,$*)
	patch -s -p1 -d $(COMPARE_FAULTS)/$*/src < $< \
	    || { echo "$*: error, the patch does not apply" > $(COMPARE_FAULTS)/$*/result; exit 1; }
	$(call write_fault_run,$*,top)
	$(call write_fault_run,$*,lane)
	$(call compare_fault_memory_test,$*)
	caught=""; missed=""; errors=""; other=""; \
	for level in $(WRITE_FAULT_LEVELS); do \
	    log=$(COMPARE_FAULTS)/$*/$$level.log; status=$$(cat $(COMPARE_FAULTS)/$*/$$level.status); \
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
	summary=$(COMPARE_FAULTS)/$*/sim-checks/mbist/summary.txt; status=$$(cat $(COMPARE_FAULTS)/$*/mbist.status); \
	wrong='^FAIL \([^:]*\): \(expected [a-z0-9]*\|done not set\), reported .*'; \
	runs=$$({ sed -n "s/$$wrong/\1/p" $$summary 2>/dev/null || true; } | paste -sd ' '); \
	other="$$other$$({ grep '^FAIL ' $$summary 2>/dev/null || true; } | { grep -v "$$wrong" || true; } \
	    | sed 's/^FAIL \([^:]*\):.*/ memory-test \1/' | paste -sd ' ')"; \
	if [ "$$status" != 0 ] && grep -q '^MBIST FAULTS FAIL' $$summary && [ -n "$$runs" ]; then \
	    caught="$$caught; memory-test runs by $$runs"; \
	elif [ "$$status" = 0 ] && grep -q '^MBIST FAULTS PASS' $$summary; then \
	    missed="$$missed memory-test runs"; \
	else \
	    errors="$$errors $(COMPARE_FAULTS)/$*/mbist.log"; \
	fi; \
	if [ -n "$$caught" ]; then \
	    verdict="caught, $${caught#; }"; \
	elif [ -z "$$errors" ]; then \
	    verdict="missed by$$missed"; \
	else \
	    verdict="error, no failed bench or memory-test run; see$$errors"; \
	fi; \
	echo "$*: $$verdict$${other:+ (other failed items:$$other)}" > $(COMPARE_FAULTS)/$*/result; \
	[[ $$verdict == caught* ]]
