# LAYOUT REPORTS
.PHONY: unit-sizes hold-report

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
