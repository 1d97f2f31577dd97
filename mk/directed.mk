# DIRECTED TESTS
# The tests of tests/bench run on the base, on the late change and on the late change at three
# engines. Each test of a mend of release 1.3 must fail on the RTL of release 1.2.1, with its message;
# slow_commit_log reaches a state that no release stops in, and passes there too.
DIRECTED := $(BUILD)/directed
DIRECTED_BEFORE := 85c2da5

.PHONY: directed directed-fails directed-mutants

directed:
	rm -rf $(DIRECTED)/eco_rtl
	mkdir -p $(DIRECTED)/eco_rtl
	cp -r rtl design.json $(DIRECTED)/eco_rtl/
	patch -d $(DIRECTED)/eco_rtl -p1 --no-backup-if-mismatch --quiet < eco/late_change.patch
	BUILD_DIR=$(abspath $(DIRECTED))/base tests/bench/run.sh
	BUILD_DIR=$(abspath $(DIRECTED))/eco RTL_ROOT=$(DIRECTED)/eco_rtl tests/bench/run.sh
	BUILD_DIR=$(abspath $(DIRECTED))/eco3 ENGINES=3 RTL_ROOT=$(DIRECTED)/eco_rtl tests/bench/run.sh

directed-fails:
	rm -rf $(DIRECTED)/before_rtl
	mkdir -p $(DIRECTED)/before_rtl
	git archive $(DIRECTED_BEFORE) rtl design.json | tar -x -C $(DIRECTED)/before_rtl
	! BUILD_DIR=$(abspath $(DIRECTED))/before RTL_ROOT=$(DIRECTED)/before_rtl \
	    tests/bench/run.sh zero_fill_race tag_issue flush_retry record_tag_slot log_room seal_full_log > $(DIRECTED)/before.txt
	cat $(DIRECTED)/before.txt
	grep -q '^0 passed, 6 failed$$' $(DIRECTED)/before.txt
	grep -q 'read of line 3a9c8: crossbar traffic not finished' $(DIRECTED)/before/zero_fill_race.log
	grep -q 'tag issue: B of line [0-9]* at cycle [0-9]*, before its tag beat on m_axi_w' $(DIRECTED)/before/tag_issue.log
	grep -q 'flush retry: leaf [0-9a-f]* was not written again after its failed write-back' $(DIRECTED)/before/flush_retry.log
	grep -q 'record tag: snapshot [0-9]* sent no record within' $(DIRECTED)/before/record_tag_slot.log
	grep -q 'log room: no response and no DRAM access for 5000 cycles' $(DIRECTED)/before/log_room.log
	grep -q 'seal full log: traffic stopped before the warning' $(DIRECTED)/before/seal_full_log.log

# The sign-off's mutant draw leaves the walker's dependence clear on entry_take[3] inverted; tag_issue
# must catch it.
directed-mutants:
	BUILD_DIR=$(abspath $(DIRECTED))/mutants tests/bench/mutants.sh tag_issue tests/cases/tag_issue_mutants.txt
