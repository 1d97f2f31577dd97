# CONTINUOUS INTEGRATION
CI_OUT := build/ci
FAILS := $(CI_OUT)/fails
CI_STEPS := ci-bench directed directed-fails directed-mutants ci-model ci-flow equiv xcheck trace-check

.PHONY: ci ci-bench ci-model ci-flow-fails trace-check

ci-bench:
	signoff run signoff/mie.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/signoff-bench -j 8

ci-model:
	python3 -m pytest -q tests/model

# The workload's port trace must equal the unrestructured RTL's, cycle for cycle.
trace-check: trace-check-fails
	bash scripts/check_trace.sh

# Every step runs, so that one failure does not hide another; the run fails if any step failed.
ci:
	@mkdir -p $(CI_OUT); : > $(CI_OUT)/summary.txt; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    { $(MAKE) --no-print-directory $$step; echo $$? > $(CI_OUT)/$$step.status; } 2>&1 | tee $(CI_OUT)/$$step.log; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ "$$(cat $(CI_OUT)/$$step.status)" = 0 ]; then result=PASS; passed=$$((passed + 1)); \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-5s %-10s %5d s\n' $$result $$step $$seconds >> $(CI_OUT)/summary.txt; \
	done; \
	echo "=== summary"; cat $(CI_OUT)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FLOW CHECKS ON BAD INPUTS
# Each case runs global placement on a scratch copy of the scan-swapped database, with a bad SDC or an
# edited database, and must stop with its message. $(1) is the case, $(2) the SDC, $(3) the edit and
# $(4) the message.
define failing_stage
	rm -rf $(FAILS)/$(1)
	mkdir -p $(FAILS)/$(1)/reports
	cp -r $(BUILD)/views $(BUILD)/4_scan_swap.odb $(FAILS)/$(1)/
	$(if $(3),MIE_BUILD=$(FAILS)/$(1) $(call run_pnr,$(3),$(FAILS)/$(1)/edit.log) > /dev/null)
	! MIE_BUILD=$(FAILS)/$(1) MIE_SDC=$(2) $(call run_pnr,flow/global_place.tcl,$(FAILS)/$(1)/stage.log) > /dev/null
	grep -E '$(4)' $(FAILS)/$(1)/stage.log
endef

ci-flow-fails: $(BUILD)/4_scan_swap.odb
	$(call failing_stage,unmatched,tests/cases/sdc_missing_pin.sdc,,constraints in .* match nothing)
	$(call failing_stage,unconstrained,tests/cases/sdc_open_output.sdc,,unconstrained endpoints.*m_axi_awvalid)
	$(call failing_stage,overlap,constraints/mie_func.sdc,tests/cases/macro_overlap.tcl,macros .* overlap)
	$(call failing_stage,supply,constraints/mie_func.sdc,tests/cases/macro_supply_open.tcl,unconnected supply pin u_node_cache.u_tag0.u_macro/vccd1)
	$(call failing_stage,off_grid,constraints/mie_func.sdc,tests/cases/macro_off_grid.tcl,u_tag0.u_macro .* is off the site or manufacturing grid)

# The committed reference: the unrestructured RTL of add9dea with the mends of the work tree, in the
# order of tests/cases/reference_mends.txt. Not part of CI; run after a mend.
reference-trace:
	scripts/reference_trace.sh add9dea tests/cases/workload_trace.txt \
	    $(addprefix tests/cases/,$(shell cat tests/cases/reference_mends.txt))
.PHONY: reference-trace

# The comparison must reject a trace with one tag beat a cycle late.
trace-check-fails:
	! python3 scripts/compare_trace.py tests/cases/trace_sample.txt tests/cases/trace_sample_late_tag.txt
	! python3 scripts/compare_trace.py tests/cases/trace_sample.txt tests/cases/trace_sample_late_ahb.txt
.PHONY: trace-check-fails
