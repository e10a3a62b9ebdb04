# planted faults in release 1.3's flag and IDCODE
# The faults run on release 1.3's sources with release 1.4's bench patch for the sweep timing, which predicts the
# edge that sends the END word, so that a flag set one cycle late fails too. Release 1.3's own sign-off bench
# stays as released.
FLAG_FAULT_BENCH := eco/06_bench_sweep_timing.patch
FLAG_FAULTS := $(REL13)/flag-faults
FLAG_FAULT_PATCHES := $(sort $(wildcard tests/cases/flag_fault_*.patch))
FLAG_FAULT_NAMES := $(patsubst tests/cases/flag_fault_%.patch,%,$(FLAG_FAULT_PATCHES))
FLAG_FAULT_TARGETS := $(addprefix flag-fault-,$(FLAG_FAULT_NAMES))
FLAG_FAULT_JOBS := 3

.PHONY: rel13-flag-faults flag-fault-unpatched $(FLAG_FAULT_TARGETS)

# $(call flag_fault_copy,NAME)
define flag_fault_copy
	rm -rf $(FLAG_FAULTS)/$(1)
	mkdir -p $(FLAG_FAULTS)/$(1)
	echo "$(1): error, no sign-off run" > $(FLAG_FAULTS)/$(1)/result
	cp -r $(REL13_SRC) $(FLAG_FAULTS)/$(1)/src
	patch -s -p1 -d $(FLAG_FAULTS)/$(1)/src < $(FLAG_FAULT_BENCH) \
	    || { echo "$(1): error, $(FLAG_FAULT_BENCH) does not apply" > $(FLAG_FAULTS)/$(1)/result; exit 1; }
endef

# $(call flag_fault_run,NAME): the copy's design description and sign-off configuration, and the run's exit status
define flag_fault_run
	sed 's|"$(REL13_SRC)/|"$(FLAG_FAULTS)/$(1)/src/|' $(REL13)/design.json > $(FLAG_FAULTS)/$(1)/design.json
	! grep -q '"$(REL13_SRC)/' $(FLAG_FAULTS)/$(1)/design.json
	grep -q '"$(FLAG_FAULTS)/$(1)/src/rtl/' $(FLAG_FAULTS)/$(1)/design.json
	sed 's|^design = .*|design = "$(FLAG_FAULTS)/$(1)/design.json"|' signoff/lewes_ra_150_eco.toml \
	    > $(FLAG_FAULTS)/$(1)/signoff.toml
	grep -qx 'design = "$(FLAG_FAULTS)/$(1)/design.json"' $(FLAG_FAULTS)/$(1)/signoff.toml
	status=0; \
	signoff run $(FLAG_FAULTS)/$(1)/signoff.toml -j 2 --only design,bench --out $(FLAG_FAULTS)/$(1)/out \
	    > $(FLAG_FAULTS)/$(1)/signoff.log 2>&1 || status=$$?; \
	echo $$status > $(FLAG_FAULTS)/$(1)/status
endef

# Each patch tests/cases/flag_fault_NAME.patch is applied to its own copy of release 1.3's sources and the bench
# patch above, and the bench must fail on that copy in one of its runs while the design check passes, so a patch
# that does not apply, build or run counts as no catch. The unpatched copy must pass the bench first, through the
# same steps.
rel13-flag-faults: $(REL13)/design.json $(FLAG_FAULT_BENCH) $(FLAG_FAULT_PATCHES)
	test -n "$(FLAG_FAULT_NAMES)"
	rm -rf $(FLAG_FAULTS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flag-fault-unpatched
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAG_FAULT_JOBS) $(FLAG_FAULT_TARGETS) \
	    || status=1; \
	for name in unpatched $(FLAG_FAULT_NAMES); do \
	    cat $(FLAG_FAULTS)/$$name/result; \
	    grep -q "^$$name: \(caught\|bench passes\)" $(FLAG_FAULTS)/$$name/result || status=1; \
	done; \
	exit $$status

# good input: the bench passes on the unpatched copy
flag-fault-unpatched: $(FLAG_FAULT_BENCH)
	$(call flag_fault_copy,unpatched)
	$(call flag_fault_run,unpatched)
	log=$(FLAG_FAULTS)/unpatched/signoff.log; \
	if [ "$$(cat $(FLAG_FAULTS)/unpatched/status)" = 0 ] && grep -q '^PASS  design' $$log \
	    && grep -q '^PASS  bench' $$log; then \
	    echo "unpatched: bench passes" > $(FLAG_FAULTS)/unpatched/result; \
	else \
	    echo "unpatched: error, the bench does not pass on the unpatched copy; see $$log" \
	        > $(FLAG_FAULTS)/unpatched/result; \
	    cat $(FLAG_FAULTS)/unpatched/result $$log; \
	    exit 1; \
	fi

# A fault is caught when the run ends in FAIL, not ERROR, with the design check passing and at least one bench run
# reporting BENCH FAIL. Failed items of any other kind are listed beside the verdict.
$(FLAG_FAULT_TARGETS): flag-fault-%: tests/cases/flag_fault_%.patch $(FLAG_FAULT_BENCH)
	$(call flag_fault_copy,$*)
	patch -s -p1 -d $(FLAG_FAULTS)/$*/src < $< \
	    || { echo "$*: error, the patch does not apply" > $(FLAG_FAULTS)/$*/result; exit 1; }
	$(call flag_fault_run,$*)
	log=$(FLAG_FAULTS)/$*/signoff.log; \
	runs=$$(sed -n 's|^ *fail run/\([^:]*\): BENCH FAIL.*|\1|p' $$log | paste -sd ' '); \
	other=$$({ grep -E '^ *(fail|error) ' $$log || true; } | { grep -v ': BENCH FAIL' || true; } \
	    | sed -E 's/^ *(fail|error) ([^:]*):.*/\2/' | paste -sd ' '); \
	if [ "$$(cat $(FLAG_FAULTS)/$*/status)" = 1 ] && grep -q '^PASS  design' $$log && grep -q '^FAIL  bench' $$log \
	    && [ -n "$$runs" ]; then \
	    verdict="caught by $$runs"; \
	elif [ "$$(cat $(FLAG_FAULTS)/$*/status)" = 0 ] && grep -q '^PASS  design' $$log && grep -q '^PASS  bench' $$log; then \
	    verdict="missed"; \
	else \
	    verdict="error, no failed bench run; see $$log"; \
	fi; \
	echo "$*: $$verdict$${other:+ (other failed items: $$other)}" > $(FLAG_FAULTS)/$*/result; \
	[[ $$verdict == caught* ]]
