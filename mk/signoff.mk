# SIGN-OFF
# Rebuilds the base layout to GDS, runs the sign-off command and the project's own checks on it,
# then builds the late change on the base's routed database and does the same for it, and writes
# and checks the hand-off views of both. Every step runs, and the target fails if any step failed
# or a sign-off run gave a verdict other than SIGNOFF PASS.
SIGNOFF_STEPS := signoff-run-mie scan-sim-final clock-report xcheck-final check-floorplan-final hold-report gating-checks \
                 gating-checks-fails power-by-unit unit-sizes $(PLACEMENT_CHECK_STEPS) $(GOAL_CHECK_STEPS) \
                 signoff-run-mie_eco $(ECO_CHECK_STEPS) $(ECO_PLACEMENT_CHECK_STEPS) $(ECO_GOAL_CHECK_STEPS) \
                 handoff-base views-fails-base handoff-eco views-fails-eco
RELEASE_STEPS := signoff-run-mie signoff-run-mie_eco

.PHONY: signoff release signoff-run-mie signoff-run-mie_eco scan-sim-final xcheck-final check-floorplan-final \
        handoff-base handoff-eco views-fails-base views-fails-eco

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff

# One whole run of this block peaks at about 20 to 25 GB, so two side by side don't fit the 47 GB of
# the machine: the revisions run one after the other, each on four jobs. Most of a run is the
# single-threaded DRC deck, so more jobs gain little time.
SIGNOFF_JOBS ?= 4

# SIGN-OFF RUN
# One rule for either revision and for the release bars. Each run writes its log, the verdict and
# the peak memory of its process tree beside its out folder.
signoff-run-mie: final
signoff-run-mie_eco: eco-final

signoff-run-mie signoff-run-mie_eco: signoff-run-%:
	@mkdir -p $(SIGNOFF_OUT)
	@{ $(PYTHON) scripts/peak_memory.py --out $(SIGNOFF_OUT)/$*.memory.txt -- \
	    signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* $(SIGNOFF_FLAGS); \
	    echo $$? > $(SIGNOFF_OUT)/$*.status; } 2>&1 | tee $(SIGNOFF_OUT)/$*.log
	@exit $$(cat $(SIGNOFF_OUT)/$*.status)

# STEPS AND SUMMARY
# A step that fails and has a row of its own in signoff/pending (its name, then the figure and the
# reason) counts as OPEN, not as a failure; a listed step that passes counts as STALE and fails, so
# that its row is removed.
# $(1) is the list of steps, $(2) the folder of the sign-off runs among them and $(3) the settings
# that each step's make gets. The summary gives each step's result and time, then each run's
# verdict line and peak memory.
define run_steps
	@mkdir -p $(2); : > $(2)/steps.txt; : > $(2)/verdicts.txt.new; failed=0; begin=$$(date +%s); \
	for step in $(1); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    listed=$$(grep -c "^$$step[[:space:]]" signoff/pending 2>/dev/null); \
	    if $(MAKE) --no-print-directory $$step $(3); then \
	        if [ "$$listed" -gt 0 ]; then result=STALE; failed=$$((failed + 1)); else result=PASS; fi; \
	    elif [ "$$listed" -gt 0 ]; then result=OPEN; else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-30s %5d min\n' $$result $$step $$(( ($$(date +%s) - start + 30) / 60 )) >> $(2)/steps.txt; \
	done; \
	for step in $(filter signoff-run-%,$(1)); do \
	    name=$${step#signoff-run-}; \
	    verdict=$$(grep -h '^SIGNOFF ' $(2)/$$name.log 2>/dev/null | tail -n 1); \
	    case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=$$((failed + 1)); verdict="no SIGNOFF PASS for $$name: $${verdict:-no verdict line}";; esac; \
	    echo "$$verdict" >> $(2)/verdicts.txt.new; \
	    cat $(2)/$$name.memory.txt >> $(2)/verdicts.txt.new 2>/dev/null || echo "no memory figure for $$name" >> $(2)/verdicts.txt.new; \
	done; \
	mv $(2)/verdicts.txt.new $(2)/verdicts.txt; \
	echo "=== summary"; cat $(2)/steps.txt $(2)/verdicts.txt; \
	echo "steps and verdicts failed: $$failed, $$(( ($$(date +%s) - begin + 30) / 60 )) min in all"; \
	[ $$failed -eq 0 ]
endef

signoff:
	$(call run_steps,$(SIGNOFF_STEPS),$(SIGNOFF_OUT))

# The release bars on both revisions, after a recorded run of each. They write beside the recorded
# runs, whose parasitics the own checks read.
release:
	$(call run_steps,$(RELEASE_STEPS),build/signoff-release,SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff-release)

# OWN CHECKS OF THE BASE LAYOUT
scan-sim-final: final
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(BUILD)/final.def

xcheck-final: final
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(BUILD)/final.v

# Utilization is a rule of the first placement, so the final layout is held to the rest.
check-floorplan-final: final
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/final.def --settings flow/config.tcl \
	    --chains $(BUILD)/reports/scan_chains.txt \
	    --only layers --only macros --only keepouts --only pins --only chains

# HAND-OFF VIEWS OF BOTH REVISIONS
ECO_VIEWS := VIEWS_REV=eco VIEWS_DB=$(ECO_BUILD)/eco_5_route_repair.odb

handoff-base: final
	$(MAKE) --no-print-directory views check-views

handoff-eco: eco-final
	$(MAKE) --no-print-directory views check-views $(ECO_VIEWS)

views-fails-base: final
	$(MAKE) --no-print-directory check-views-fails

views-fails-eco: eco-final
	$(MAKE) --no-print-directory check-views-fails $(ECO_VIEWS)
