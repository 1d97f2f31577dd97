# SIGN-OFF
# Rebuilds the base layout to GDS, runs the sign-off command and the project's own checks on it,
# then builds the late change on the base's routed database and does the same for it, and writes
# and checks the hand-off views of both; every step runs, and the target fails if any failed.
SIGNOFF_STEPS := signoff-runs scan-sim-final clock-report xcheck-final check-floorplan-final hold-report unit-sizes \
                 $(filter-out eco-signoff-run,$(ECO_SIGNOFF_STEPS)) handoff-base handoff-eco

.PHONY: signoff signoff-run signoff-runs scan-sim-final xcheck-final check-floorplan-final handoff-base handoff-eco \
        release release-base release-eco

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

signoff-run: final
	signoff run signoff/mie.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The two revisions' runs go side by side on half the cores each, since most of a run is the
# single-threaded DRC deck.
signoff-runs: final eco-final
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-run eco-signoff-run SIGNOFF_JOBS=4

# The release bars on both revisions, after a recorded run of each. They write beside the recorded
# runs, whose parasitics the own checks read.
release: final eco-final
	$(MAKE) --no-print-directory -j 2 --output-sync=target release-base release-eco

release-base:
	signoff run signoff/mie.toml --release -j 4 --out build/signoff-release/mie

release-eco:
	signoff run signoff/mie_eco.toml --release -j 4 --out build/signoff-release/mie_eco

scan-sim-final: final
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(BUILD)/final.def

xcheck-final: final
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(BUILD)/final.v

# Utilization is a rule of the first placement, so the final layout is held to the rest.
check-floorplan-final: final
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/final.def --settings flow/config.tcl \
	    --chains $(BUILD)/reports/scan_chains.txt \
	    --only layers --only macros --only keepouts --only pins --only chains

signoff:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "sign-off steps failed: $$failed"; [ $$failed -eq 0 ]

# HAND-OFF VIEWS OF BOTH REVISIONS
handoff-base: final
	$(MAKE) --no-print-directory views check-views

handoff-eco: eco-final
	$(MAKE) --no-print-directory views check-views VIEWS_REV=eco VIEWS_DB=$(ECO_BUILD)/eco_4_detail_route.odb
