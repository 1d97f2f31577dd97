# LAYOUT REPORTS
.PHONY: unit-sizes hold-report power-by-unit power-by-unit-fails

# Cells, registers and area by unit, at synthesis and after placement repair.
unit-sizes:
	$(PYTHON) scripts/unit_sizes.py --netlist $(BUILD)/synth/$(TOP).v --def $(BUILD)/8_place.def \
	    --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)

# Worst hold paths of the routed netlist in each mode and corner, with the sign-off parasitics.
HOLD_MODES := func shift
HOLD_CORNERS := ff_n40C_1v95 tt_025C_1v80 ss_100C_1v60
HOLD_PATHS ?= 10
FINAL_NETLIST ?= $(BUILD)/final.v
HOLD_OUT ?= $(CHECKS)/hold_report

hold-report:
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/hold_paths.txt
	@for mode in $(HOLD_MODES); do for corner in $(HOLD_CORNERS); do \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_PATHS=$(HOLD_PATHS) HOLD_SDC=constraints/$(TOP)_$$mode.sdc \
	    HOLD_NETLIST=$(FINAL_NETLIST) HOLD_SPEF=$$(echo '$(FINAL_SPEF)' | sed "s/{corner}/$$corner/") \
	    HOLD_MACRO_LIBS="$(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lib)" \
	    HOLD_REPORT=$(HOLD_OUT)/$${mode}_$$corner.rpt \
	    sta -no_splash -exit scripts/hold_paths.tcl > $(HOLD_OUT)/$${mode}_$$corner.log 2>&1; \
	    grep -q '^hold report done$$' $(HOLD_OUT)/$${mode}_$$corner.log \
	        || { tail -20 $(HOLD_OUT)/$${mode}_$$corner.log; exit 1; }; \
	    grep -E '^(hold|path|register|functional|into_macro|from_macro|endpoints) ' $(HOLD_OUT)/$${mode}_$$corner.log \
	        >> $(HOLD_OUT)/hold_paths.txt; \
	done; done
	@cat $(HOLD_OUT)/hold_paths.txt

# Power of flops, clock network, other logic and macros by unit, from a sign-off run's power table.
POWER_RUN ?= build/signoff/mie
POWER_NETLIST ?= $(BUILD)/final.v
POWER_LEFS ?= $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram).lef)
POWER_OUT ?= $(CHECKS)/power_by_unit

power-by-unit:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_by_unit.py --power $(POWER_RUN)/power/instances.tsv --netlist $(POWER_NETLIST) \
	    --lef $(POWER_LEFS) > $(POWER_OUT)/power_by_unit.txt
	@cat $(POWER_OUT)/power_by_unit.txt

# A power table with a non-numeric field on its fifth line must be refused.
power-by-unit-fails:
	@mkdir -p $(POWER_OUT)
	! $(PYTHON) scripts/power_by_unit.py --power tests/cases/power_instances_bad_field.tsv --netlist $(POWER_NETLIST) \
	    --lef $(POWER_LEFS) > $(POWER_OUT)/power_by_unit_fails.txt 2>&1
	grep -q 'power_instances_bad_field.tsv:5: a power field is not a number' $(POWER_OUT)/power_by_unit_fails.txt
