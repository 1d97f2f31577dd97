# PROJECT CHECKS
BUILD ?= build/mie
CHECKS ?= $(dir $(BUILD))checks
XCHECK_NETLIST ?= $(BUILD)/synth/mie.v
SCAN_LAYOUT ?= $(BUILD)/8_place.def
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
FINAL_DEF ?= $(BUILD)/final.def
FINAL_SPEF ?= build/signoff/mie/parasitics/{corner}.spef
CLOCK_MODES := --mode func=constraints/mie_func.sdc --mode shift=constraints/mie_shift.sdc

.PHONY: xcheck xcheck-netlist xcheck-fails scan-sim scan-sim-fails clock-report clock-report-fails

xcheck:
	tools/xcheck.sh --out $(CHECKS)/xcheck

xcheck-netlist: $(XCHECK_NETLIST)
	tools/xcheck.sh --out $(CHECKS)/xcheck --netlist $(XCHECK_NETLIST)

# A block that is never reset must show unknown outputs.
xcheck-fails:
	! tools/xcheck.sh --out $(CHECKS)/xcheck --name no_reset +no_reset
	grep -q '^UNKNOWN' $(CHECKS)/xcheck/no_reset.log

scan-sim: $(BUILD)/8_place.odb
	tools/scan_shift.sh --out $(CHECKS)/scan --def $(SCAN_LAYOUT) --chains $(SCAN_CHAINS)

# Chain 3 with its last register's scan input left open must fail, and only chain 3.
scan-sim-fails: $(BUILD)/8_place.odb
	! tools/scan_shift.sh --out $(CHECKS)/scan --def $(SCAN_LAYOUT) --chains $(SCAN_CHAINS) --cut-chain 3
	grep -q '^chain 3: .* wrong' $(CHECKS)/scan/cut3.log
	! grep -q '^chain [0124567]: .* wrong' $(CHECKS)/scan/cut3.log

clock-report:
	python3 scripts/clock_report.py --def $(FINAL_DEF) --spef '$(FINAL_SPEF)' $(CLOCK_MODES) \
	    --out $(CHECKS)/clock_report

# An insertion delay limit of 0.5 ns, which no tree of this size meets, must fail.
clock-report-fails:
	! python3 scripts/clock_report.py --def $(FINAL_DEF) --spef '$(FINAL_SPEF)' $(CLOCK_MODES) \
	    --max-latency 0.5 --out $(CHECKS)/clock_report_fails
	grep -q '^FAIL .* latency .* > 0.5' $(CHECKS)/clock_report_fails/clock_report.txt
